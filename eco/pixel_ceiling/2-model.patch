diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py	2026-12-24 22:08:02.825797508 +0000
+++ b/model/cases.py	2026-12-24 22:28:46.308111445 +0000
@@ -3,7 +3,7 @@
 import random
 import sys
 
-from model import codeblock, decoder, encoder, stream
+from model import codeblock, decoder, encoder, stream, transform
 from model.codeblock import stripe_blocks
 
 COMMAND = "python3 -m model.cases"
@@ -269,8 +269,8 @@
 
 
 def control_packet(config, ignored=0):
-    """Control section with the given pattern in the ignored bits 63:3."""
-    word = stream.section_payload(config, stream.SECTION_CONTROL)[0] | (ignored & ~0x7 & stream.MASK64)
+    """Control section with the given pattern in the ignored bits 63:4."""
+    word = stream.section_payload(config, stream.SECTION_CONTROL)[0] | (ignored & ~0xF & stream.MASK64)
     return [stream.header(stream.TYPE_CONFIG, 1, stream.SECTION_CONTROL), word]
 
 
@@ -357,6 +357,141 @@
     return {"phase_errors": packets_to_beats(packets)}, count
 
 
+# pixel ceiling
+
+PHASES = ((0, 0), (1, 0), (0, 1), (1, 1))
+CEILING_LEVELS = (65535, -300, 65534, 65835)
+RAMP_BLACK = (65407, 65407, 65407, 64)
+
+
+def ceiling_config(rng, ceiling, column_phase=0, row_phase=0, levels=CEILING_LEVELS):
+    """No gain, so that every pixel of channel k is c + black, here levels[k] before the clip."""
+    config = phase_config(rng, column_phase, row_phase)
+    config.a = [0] * 4
+    config.b = [0] * 4
+    config.c = [rng.randrange(-512, 512) for _ in range(4)]
+    config.black = [min(max(level - c, 0), 65535) for level, c in zip(levels, config.c)]
+    config.c = [level - black for level, black in zip(levels, config.black)]
+    config.ceiling = ceiling
+    return config
+
+
+def unit_gain_config(ceiling, black, column_phase=0, row_phase=0):
+    """Unit gain, so that every pixel is its coded sample plus the black level of its channel."""
+    config = stream.Config()
+    config.b = [256] * 4
+    config.black = list(black)
+    config.column_phase = column_phase
+    config.row_phase = row_phase
+    config.ceiling = ceiling
+    return config
+
+
+def ramp_stripe(step):
+    """Lossless ramps, so that the pixels step through 65,534 and 65,535 one by one."""
+    image = [[z - 128 + y + step for z in range(256)] for y in range(8)]
+    return encoder.encode_bands(transform.forward(image), stream.Config())
+
+
+def short_stripe(config):
+    """LL3 alone, in pairs of -2^k for k = 8 to 15, so that runs of pixels in both halves lie one
+    bit below the top code. The ramps cover k = 0 to 7."""
+    bands = transform.zero_bands()
+    bands[0][0] = [-(256 << (n // 2)) for n in range(16)] + [0] * 16
+    return encoder.encode_bands(bands, config)
+
+
+def ceiling():
+    rng = random.Random(1111)
+    packets = []
+
+    # back to back with every section sent and r changed at every frame boundary, in every phase
+    for step, (column_phase, row_phase) in enumerate(PHASES):
+        packets += good_frame(rng, ceiling_config(rng, 1, column_phase, row_phase), 2)
+        for ceiling_bit in (0, 1):
+            ramp = unit_gain_config(ceiling_bit, RAMP_BLACK, column_phase, row_phase)
+            packets += stream.frame_packets([ramp_stripe(step)], ramp)
+        packets += good_frame(rng, ceiling_config(rng, 0, column_phase, row_phase), 1)
+
+    # one bit below the top code
+    short = unit_gain_config(1, [65535] * 4)
+    short.shifts[0] = 8
+    packets += stream.frame_packets([short_stripe(short)], short)
+
+    # control section alone, with the ignored bits set: r changes and the terms persist
+    config = ceiling_config(rng, 0, 1, 1)
+    packets += good_frame(rng, config, 1)
+    control = config.copy()
+    control.ceiling = 1
+    packets += [control_packet(control, 0xFFFF_FFFF_FFFF_FFF0)] + good_frame(rng, None, 1)
+
+    # channel terms alone: r is copied with the set, in both states
+    channel = ceiling_config(rng, 1, 1, 1, (65835, 65534, -300, 65535))
+    packets += stream.config_packets(channel, (stream.SECTION_CHANNEL,)) + good_frame(rng, None, 1)
+    control = channel.copy()
+    control.ceiling = 0
+    packets += [control_packet(control)] + good_frame(rng, None, 1)
+    channel = ceiling_config(rng, 0, 1, 1, (65534, 65535, 65835, -300))
+    packets += stream.config_packets(channel, (stream.SECTION_CHANNEL,)) + good_frame(rng, None, 1)
+
+    # no configuration: r persists
+    packets += good_frame(rng, None, 1)
+
+    # the next frame's configuration inside the last stripe of this one
+    packets += good_frame(rng, ceiling_config(rng, 1, 0, 1), 1)
+    frame = good_frame(rng, None, 2)
+    packets += frame[:48] + stream.config_packets(ceiling_config(rng, 0, 1, 0)) + frame[48:]
+    packets += good_frame(rng, None, 1)
+
+    # one-stripe frames, so that each configuration waits for the set that it opens
+    for ceiling_bit, (column_phase, row_phase) in zip((1, 0, 1, 1, 0, 1), PHASES + PHASES[:2]):
+        packets += good_frame(rng, ceiling_config(rng, ceiling_bit, column_phase, row_phase), 1)
+    return {"ceiling": packets_to_beats(packets)}
+
+
+def with_ceiling(config, ceiling):
+    config = config.copy()
+    config.ceiling = ceiling
+    return config
+
+
+def ceiling_errors():
+    rng = random.Random(1212)
+    config = ceiling_config(rng, 1, 1, 0)
+    packets = good_frame(rng, config, 1)
+    count = 0
+
+    # oversized after word 0: r is written, the section is missing, and the frame header is rejected
+    oversized = control_packet(with_ceiling(config, 0)) + stream.frame_packet(1) + [0]
+    packets += [oversized] + good_frame(rng, None, 1)
+    count += 2
+    packets += [control_packet(config)] + good_frame(rng, None, 1)
+
+    # truncated: tlast on the header word
+    packets += [control_packet(with_ceiling(config, 0))[:1]] + good_frame(rng, None, 1)
+    count += 2
+    config = with_ceiling(with_phase(config, 0, 1), 0)
+    packets += [control_packet(config)] + good_frame(rng, None, 1)
+
+    # wrong length: rejected at its header, so nothing is written and the section stays received
+    wrong = control_packet(with_ceiling(config, 1))
+    wrong[0] = stream.header(stream.TYPE_CONFIG, 2, stream.SECTION_CONTROL)
+    packets += [wrong + [0]] + good_frame(rng, None, 1)
+    count += 1
+
+    # oversized inside a frame: the open stripe leaves in full with its own r
+    config = ceiling_config(rng, 1, 1, 1)
+    frame = good_frame(rng, config, 2)
+    oversized = control_packet(with_ceiling(config, 0)) + stream.frame_packet(1) + [0]
+    packets += frame[:48] + [oversized] + frame[48:]
+    count += 1
+    config = ceiling_config(rng, 0, 0, 0)
+    packets += stream.config_packets(config, (stream.SECTION_CHANNEL, stream.SECTION_CONTROL))
+    packets += good_frame(rng, None, 1)
+    packets += [control_packet(with_ceiling(config, 1))] + good_frame(rng, None, 1)
+    return {"ceiling_errors": packets_to_beats(packets)}, count
+
+
 # files
 
 def expected(beats):
@@ -387,6 +522,9 @@
     cases.update(phase())
     phase_error_beats, _ = phase_errors()
     cases.update(phase_error_beats)
+    cases.update(ceiling())
+    ceiling_error_beats, _ = ceiling_errors()
+    cases.update(ceiling_error_beats)
     return cases
 
 
diff -ruN a/model/stream.py b/model/stream.py
--- a/model/stream.py	2026-12-24 22:08:02.825351651 +0000
+++ b/model/stream.py	2026-12-24 22:08:07.247923476 +0000
@@ -27,10 +27,12 @@
     virus: int = 0
     column_phase: int = 0
     row_phase: int = 0
+    ceiling: int = 0
 
     def copy(self):
         return Config(list(self.shifts), list(self.offsets), list(self.a), list(self.b),
-                      list(self.c), list(self.black), self.virus, self.column_phase, self.row_phase)
+                      list(self.c), list(self.black), self.virus, self.column_phase, self.row_phase,
+                      self.ceiling)
 
 
 # header word
@@ -90,7 +92,8 @@
         return [(config.a[k] & 0xFFFF) | ((config.b[k] & 0xFFFF) << 16)
                 | ((config.c[k] & 0xFFFF) << 32) | ((config.black[k] & 0xFFFF) << 48)
                 for k in range(4)]
-    return [(config.virus & 1) | ((config.column_phase & 1) << 1) | ((config.row_phase & 1) << 2)]
+    return [(config.virus & 1) | ((config.column_phase & 1) << 1) | ((config.row_phase & 1) << 2)
+            | ((config.ceiling & 1) << 3)]
 
 
 def config_packet(config, section):
@@ -121,6 +124,7 @@
         config.virus = payload[0] & 1
         config.column_phase = (payload[0] >> 1) & 1
         config.row_phase = (payload[0] >> 2) & 1
+        config.ceiling = (payload[0] >> 3) & 1
 
 
 # beats
diff -ruN a/model/vst.py b/model/vst.py
--- a/model/vst.py	2026-12-24 22:08:02.825692070 +0000
+++ b/model/vst.py	2026-12-24 22:08:07.248132899 +0000
@@ -5,11 +5,11 @@
     return 2 * ((row + row_phase) & 1) + ((column + column_phase) & 1)
 
 
-def inverse(x, a, b, c, black):
+def inverse(x, a, b, c, black, ceiling=0):
     t = (x * x) >> 15
     u = (a * t) >> 16
     v = (b * x) >> 8
-    return min(max(u + v + c + black, 0), PIXEL_MAX)
+    return min(max(u + v + c + black, 0), PIXEL_MAX - ceiling)
 
 
 def inverse_stripe(image, config):
@@ -18,7 +18,7 @@
         out = []
         for z, x in enumerate(row):
             k = channel(y, z, config.column_phase, config.row_phase)
-            out.append(inverse(x, config.a[k], config.b[k], config.c[k], config.black[k]))
+            out.append(inverse(x, config.a[k], config.b[k], config.c[k], config.black[k], config.ceiling))
         pixels.append(out)
     return pixels
 
--- a/tests/test_model.py	2026-12-24 22:08:02.827859169 +0000
+++ b/tests/test_model.py	2026-12-24 22:37:25.581674360 +0000
@@ -145,7 +145,7 @@
 # decoder on the committed cases
 
 CASE_NAMES = ("workload", "stalls", "planes", "errors", "saturation", "frames", "reset_a", "reset_b", "random", "phase",
-              "phase_errors")
+              "phase_errors", "ceiling", "ceiling_errors")
 
 
 @pytest.fixture(scope="module")
@@ -536,3 +536,228 @@
 def test_phase_error_case_count():
     case, count = cases.phase_errors()
     assert decoder.run(case["phase_errors"]).errors == count
+
+
+# pixel ceiling
+
+LEVELS = (65534, 65535, 70000, -300)
+
+
+def level_config(ceiling, column_phase=0, row_phase=0):
+    """Zero gain, so that channel k leaves as LEVELS[k] through the clip."""
+    config = flat_config(column_phase, row_phase)
+    config.c = [300, 0, 4465, -1300]
+    config.black = [level - c for level, c in zip(LEVELS, config.c)]
+    config.ceiling = ceiling
+    return config
+
+
+def halves(output):
+    return [[beat[0] & 0xFFFF for beat in output], [beat[0] >> 16 for beat in output]]
+
+
+def test_control_word_carries_ceiling():
+    for ceiling in (0, 1):
+        for virus in (0, 1):
+            config = stream.Config(virus=virus, column_phase=1, ceiling=ceiling)
+            word = stream.section_payload(config, stream.SECTION_CONTROL)[0]
+            assert word == virus | 2 | (ceiling << 3)
+            parsed = stream.Config()
+            stream.apply_section(parsed, stream.SECTION_CONTROL, [word | 0xFFFF_FFFF_FFFF_FFF0])
+            assert (parsed.virus, parsed.column_phase, parsed.row_phase, parsed.ceiling) == (virus, 1, 0, ceiling)
+            assert config.copy().ceiling == ceiling
+    assert stream.Config().ceiling == 0
+
+
+def test_ceiling_of_each_sum():
+    for total, clear, ceiling in ((-32768, 0, 0), (-1, 0, 0), (0, 0, 0), (1, 1, 1), (65533, 65533, 65533),
+                                  (65534, 65534, 65534), (65535, 65535, 65534), (65536, 65535, 65534),
+                                  (98000, 65535, 65534)):
+        c = max(min(total, 32767), -32768)
+        black = total - c
+        assert vst.inverse(0, 0, 0, c, black) == clear
+        assert vst.inverse(0, 0, 0, c, black, 0) == clear
+        assert vst.inverse(0, 0, 0, c, black, 1) == ceiling
+
+
+def test_ceiling_clear_keeps_the_clip():
+    rng = random.Random(61)
+    for _ in range(20000):
+        x = rng.randrange(-32768, 32768)
+        a = rng.randrange(65536)
+        b = rng.randrange(-32768, 32768)
+        c = rng.randrange(-32768, 32768)
+        black = rng.randrange(65536)
+        total = ((a * ((x * x) >> 15)) >> 16) + ((b * x) >> 8) + c + black
+        assert vst.inverse(x, a, b, c, black, 0) == min(max(total, 0), 65535)
+        assert vst.inverse(x, a, b, c, black, 1) == min(max(total, 0), 65534)
+
+
+@pytest.mark.parametrize("ceiling", (0, 1))
+def test_ceiling_of_each_level_in_each_half(ceiling):
+    top = 65535 - ceiling
+    expected = [min(max(level, 0), top) for level in LEVELS]
+    seen = [set(), set()]
+    for column_phase, row_phase in PHASES:
+        config = level_config(ceiling, column_phase, row_phase)
+        output = single_frame_output([encoder.zero_stripe()], config)
+        grid = pixel_grid(output)
+        for y in range(8):
+            for z in range(256):
+                assert grid[y][z] == expected[vst.channel(y, z, column_phase, row_phase)]
+        for half, values in zip(seen, halves(output)):
+            half.update(values)
+    assert seen[0] == seen[1] == set(expected)
+
+
+def test_ceiling_changes_only_the_top_code():
+    rng = random.Random(62)
+    stripes = [encoder.random_stripe(rng) for _ in range(2)] + [encoder.zero_stripe()]
+    config = level_config(0)
+    config.a = [65535, 40000, 0, 20000]
+    config.b = [512, -256, 256, 1024]
+    clear = decoder.run(beats(stream.frame_packets(stripes, config))).output
+    config.ceiling = 1
+    ceiling = decoder.run(beats(stream.frame_packets(stripes, config))).output
+    changed = 0
+    for before, after in zip(clear, ceiling):
+        assert before[1:] == after[1:]
+        for old, new in halves([before, after]):
+            assert new == (65534 if old == 65535 else old)
+        changed += before[0] != after[0]
+    assert changed > 0
+
+
+def rotated(config, ceiling):
+    """The channel terms moved one channel down, so that every level lands in another place."""
+    config = config.copy()
+    config.c = config.c[1:] + config.c[:1]
+    config.black = config.black[1:] + config.black[:1]
+    config.ceiling = ceiling
+    return config
+
+
+def test_ceiling_switches_with_the_set():
+    stripe = encoder.zero_stripe()
+    first = level_config(0, 1, 0)
+    second = level_config(1, 0, 1)
+    packets = stream.frame_packets([stripe] * 2, first) + stream.frame_packets([stripe], second)
+
+    # control alone, then channel terms alone: r is copied with the set when it opens
+    lowered = second.copy()
+    lowered.ceiling = 0
+    packets += stream.frame_packets([stripe], lowered, (stream.SECTION_CONTROL,))
+    channel = rotated(lowered, 0)
+    packets += stream.frame_packets([stripe], channel, (stream.SECTION_CHANNEL,))
+    raised = rotated(lowered, 1)
+    packets += stream.frame_packets([stripe], raised, (stream.SECTION_CONTROL,))
+    shifted = rotated(raised, 1)
+    packets += stream.frame_packets([stripe], shifted, (stream.SECTION_CHANNEL,))
+
+    # no configuration: r persists
+    packets += stream.frame_packets([stripe], None)
+    model = decoder.run(beats(packets))
+    assert model.errors == 0 and model.tags == [1, 1, 0, 1, 0, 1, 0, 0]
+    for number, config in enumerate((first, first, second, lowered, channel, raised, shifted, shifted)):
+        expected = single_frame_output([stripe], config)
+        assert [beat[0] for beat in model.output[1024 * number:1024 * (number + 1)]] == [beat[0] for beat in expected]
+
+
+def test_ceiling_of_malformed_control_packet():
+    rng = random.Random(63)
+    config = level_config(1)
+    written = level_config(0)
+    good = level_config(1, 1, 0)
+
+    # oversized after word 0: r is written, but the section is missing until it comes again
+    oversized = [stream.config_packet(written, stream.SECTION_CONTROL) + [0]]
+    packets = stream.config_packets(config) + frame(rng, 1) + oversized
+    model = decoder.run(beats(packets))
+    assert model.sets[1 - model.current].ceiling == 0
+    assert model.received == [True, True, True, False]
+    model = decoder.run(beats(packets + frame(rng, 1)))
+    assert (model.errors, model.stripe_count) == (2, 1)
+    model = decoder.run(beats(packets + frame(rng, 1) + [stream.config_packet(good, stream.SECTION_CONTROL)]
+                              + frame(rng, 1)))
+    assert (model.errors, model.stripe_count) == (2, 2)
+    assert set(halves(model.output[1024:])[0]) == {65534, 0}
+
+    # wrong length: rejected at the header, nothing written, the section stays received
+    wrong = stream.config_packet(written, stream.SECTION_CONTROL)
+    wrong[0] = stream.header(stream.TYPE_CONFIG, 2, stream.SECTION_CONTROL)
+    model = decoder.run(beats(stream.config_packets(config) + frame(rng, 1) + [wrong + [0]] + frame(rng, 1)))
+    assert (model.errors, model.stripe_count) == (1, 2)
+    assert set(halves(model.output[1024:])[0]) == {65534}
+
+
+def stripe_records(case_beats, monkeypatch):
+    """Each stripe's set and its pixels before the clip, in the order the stripes leave."""
+    records = []
+    beats_of_stripe = decoder.Stripe.beats
+
+    def recording(self):
+        image = transform.inverse(self.bands())
+        config = self.config
+        sums = []
+        for y, row in enumerate(image):
+            for z, x in enumerate(row):
+                k = vst.channel(y, z, config.column_phase, config.row_phase)
+                sums.append(((config.a[k] * ((x * x) >> 15)) >> 16) + ((config.b[k] * x) >> 8) + config.c[k]
+                            + config.black[k])
+        records.append((config, sums))
+        return beats_of_stripe(self)
+
+    monkeypatch.setattr(decoder.Stripe, "beats", recording)
+    decoder.run(case_beats)
+    monkeypatch.setattr(decoder.Stripe, "beats", beats_of_stripe)
+    return records
+
+
+def test_ceiling_cases_reach_every_level(generated, monkeypatch):
+    seen = set()
+    for name in ("ceiling", "ceiling_errors"):
+        for config, sums in stripe_records(generated[name], monkeypatch):
+            for index, total in enumerate(sums):
+                level = min(max(total, -1), 65536)
+                if level in (-1, 65534, 65535, 65536):
+                    seen.add((level, config.ceiling, index % 2))
+    assert seen == {(level, ceiling, half) for level in (-1, 65534, 65535, 65536) for ceiling in (0, 1)
+                    for half in (0, 1)}
+
+
+def test_ceiling_cases_reach_every_code_one_bit_below_the_top(generated, monkeypatch):
+    seen = set()
+    for config, sums in stripe_records(generated["ceiling"], monkeypatch):
+        if config.ceiling:
+            seen.update((65535 - total, index % 2) for index, total in enumerate(sums))
+    assert all((1 << bit, half) in seen for bit in range(16) for half in (0, 1))
+
+
+def test_ceiling_changes_meet_leaving_stripes(generated, monkeypatch):
+    records = stripe_records(generated["ceiling"], monkeypatch)
+    assert {(config.column_phase, config.row_phase) for config, _ in records if config.ceiling} == set(PHASES)
+    changes = 0
+    for (config, sums), (following, _) in zip(records, records[1:]):
+        if config.ceiling != following.ceiling:
+            changes += 1
+            assert max(sums[-16:]) >= 65535
+    assert changes >= 20
+
+
+def test_ceiling_cases_depend_on_the_ceiling(generated, monkeypatch):
+    inverse = vst.inverse
+    for name in ("ceiling", "ceiling_errors"):
+        records = stripe_records(generated[name], monkeypatch)
+        expected = decoder.run(generated[name]).output
+        monkeypatch.setattr(vst, "inverse", lambda x, a, b, c, black, ceiling=0: inverse(x, a, b, c, black))
+        output = decoder.run(generated[name]).output
+        monkeypatch.setattr(vst, "inverse", inverse)
+        for stripe, (config, _) in enumerate(records):
+            changed = sum(a[0] != b[0] for a, b in zip(expected[1024 * stripe:1024 * (stripe + 1)],
+                                                       output[1024 * stripe:1024 * (stripe + 1)]))
+            assert (changed > 0) == (config.ceiling == 1), (name, stripe, changed)
+
+
+def test_ceiling_error_case_count():
+    case, count = cases.ceiling_errors()
+    assert decoder.run(case["ceiling_errors"]).errors == count
