"""Contents of a spare cluster, shared by the plan and the coverage check."""

KINDS = [
    ("SDFHx1_ASAP7_75t_L", 2),
    ("AO22x1_ASAP7_75t_L", 2),
    ("XOR2xp5_ASAP7_75t_L", 1),
    ("XNOR2xp5_ASAP7_75t_L", 1),
    ("BUFx4f_ASAP7_75t_L", 1),
    ("AOI22xp5_ASAP7_75t_L", 1),
    ("AND2x2_ASAP7_75t_L", 1),
    ("NAND3xp33_ASAP7_75t_L", 2),
    ("NOR3xp33_ASAP7_75t_L", 2),
    ("AOI21xp5_ASAP7_75t_L", 1),
    ("OAI21xp5_ASAP7_75t_L", 1),
    ("NAND2xp5_ASAP7_75t_L", 2),
    ("NOR2xp33_ASAP7_75t_L", 2),
    ("INVx1_ASAP7_75t_L", 2),
]

TIE = "TIELOx1_ASAP7_75t_L"

# spare_<cluster>_<kind>_<index> and its tie spare_<cluster>_<kind>_<index>_tie
PREFIX = "spare_"


def short(master):
    return master.split("_ASAP7")[0]
