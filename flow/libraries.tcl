set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}

# views
suppress_message STA 1212
suppress_message ORD 2056
# LVT is the main flavour and SLVT serves repair. RVT Liberty is read only for the port drivers
# that the constraints name, and having no LEF it stays out of the design.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
# The IR estimate reads the macro views without their placeholder energy, as sign-off does,
# since it gives each macro its stated power by hand.
foreach master $macro_masters {
  if {[info exists ::macro_liberty_dir]} {
    read_liberty $::macro_liberty_dir/$master.lib
  } else {
    read_liberty $platform/lib/NLDM/$master.lib
  }
}

# cells kept out of synthesis are kept out of repair too
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# A constraint that matches nothing only warns in OpenSTA, so the messages of the read are
# caught and any warning stops the stage.
proc read_constraints {} {
  utl::redirectStringBegin
  set failed [catch {read_sdc constraints/flow.sdc} result]
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {$failed} {
    error $result
  }
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $messages]} {
    error "constraints/flow.sdc does not read cleanly"
  }
}
