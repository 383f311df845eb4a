diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py	2026-12-24 03:06:23.894819987 +0000
+++ b/model/cases.py	2026-12-24 03:16:33.929937191 +0000
@@ -256,6 +256,107 @@
     return {"random": packets_to_beats(packets)}
 
 
+# Bayer phase
+
+PHASE_SEQUENCE = ((0, 0), (1, 0), (1, 1), (0, 1), (1, 0))
+
+
+def phase_config(rng, column_phase, row_phase):
+    config = encoder.random_config(rng)
+    config.column_phase = column_phase
+    config.row_phase = row_phase
+    return config
+
+
+def control_packet(config, ignored=0):
+    """Control section with the given pattern in the ignored bits 63:3."""
+    word = stream.section_payload(config, stream.SECTION_CONTROL)[0] | (ignored & ~0x7 & stream.MASK64)
+    return [stream.header(stream.TYPE_CONFIG, 1, stream.SECTION_CONTROL), word]
+
+
+def phase():
+    rng = random.Random(909)
+    packets = []
+
+    # back to back, every section and the phase changed, so each new phase meets the last stripe
+    # of the frame before it in the pipeline
+    for column_phase, row_phase in PHASE_SEQUENCE:
+        config = phase_config(rng, column_phase, row_phase)
+        packets += good_frame(rng, config, 2)
+
+    # control section alone, with the ignored bits set: the phase changes and the terms persist
+    control = config.copy()
+    control.column_phase = 0
+    control.row_phase = 1
+    packets += [control_packet(control, 0xFFFF_FFFF_FFFF_FFF8)]
+    packets += good_frame(rng, None, 2)
+
+    # channel terms alone: the phase is copied with the set
+    channel = control.copy()
+    channel.black = [b ^ 0x2AA for b in control.black]
+    channel.c = [-c for c in control.c]
+    packets += stream.config_packets(channel, (stream.SECTION_CHANNEL,))
+    packets += good_frame(rng, None, 1)
+
+    # no configuration: the phase persists
+    packets += good_frame(rng, None, 1)
+
+    # the next frame's configuration inside the last stripe of this one
+    late = phase_config(rng, 1, 1)
+    frame = good_frame(rng, None, 2)
+    packets += frame[:48] + stream.config_packets(late) + frame[48:]
+    packets += good_frame(rng, None, 1)
+
+    # one-stripe frames, so that each configuration waits for the set that it opens
+    for column_phase, row_phase in ((0, 0), (1, 0), (0, 1), (1, 1), (0, 0)):
+        packets += good_frame(rng, phase_config(rng, column_phase, row_phase), 1)
+    return {"phase": packets_to_beats(packets)}
+
+
+def with_phase(config, column_phase, row_phase):
+    config = config.copy()
+    config.column_phase = column_phase
+    config.row_phase = row_phase
+    return config
+
+
+def phase_errors():
+    rng = random.Random(1010)
+    config = phase_config(rng, 1, 0)
+    packets = good_frame(rng, config, 1)
+    count = 0
+
+    # oversized: the phase word is written, the section is missing, and the frame header is rejected
+    oversized = control_packet(with_phase(config, 0, 1)) + stream.frame_packet(1) + [0]
+    packets += [oversized] + good_frame(rng, None, 1)
+    count += 2
+    config = with_phase(config, 1, 1)
+    packets += [control_packet(config)] + good_frame(rng, None, 1)
+
+    # truncated: tlast on the header word
+    packets += [control_packet(with_phase(config, 0, 0))[:1]] + good_frame(rng, None, 1)
+    count += 2
+    config = with_phase(config, 0, 1)
+    packets += [control_packet(config)] + good_frame(rng, None, 1)
+
+    # wrong length: rejected at its header, so nothing is written and the section stays received
+    wrong = control_packet(with_phase(config, 1, 0))
+    wrong[0] = stream.header(stream.TYPE_CONFIG, 2, stream.SECTION_CONTROL)
+    packets += [wrong + [0]] + good_frame(rng, None, 1)
+    count += 1
+
+    # oversized inside a frame: the open stripe leaves in full with its own phase
+    config = phase_config(rng, 1, 1)
+    frame = good_frame(rng, config, 2)
+    oversized = control_packet(with_phase(config, 0, 0)) + stream.frame_packet(1) + [0]
+    packets += frame[:48] + [oversized] + frame[48:]
+    count += 1
+    config = phase_config(rng, 0, 1)
+    packets += stream.config_packets(config, (stream.SECTION_CHANNEL, stream.SECTION_CONTROL))
+    packets += good_frame(rng, None, 1)
+    return {"phase_errors": packets_to_beats(packets)}, count
+
+
 # files
 
 def expected(beats):
@@ -283,6 +384,9 @@
         cases.update(builder())
     error_beats, _ = errors()
     cases.update(error_beats)
+    cases.update(phase())
+    phase_error_beats, _ = phase_errors()
+    cases.update(phase_error_beats)
     return cases
 
 
diff -ruN a/model/stream.py b/model/stream.py
--- a/model/stream.py	2026-12-24 03:06:23.895165015 +0000
+++ b/model/stream.py	2026-12-24 03:06:40.262912487 +0000
@@ -25,10 +25,12 @@
     c: list = field(default_factory=lambda: [0] * 4)
     black: list = field(default_factory=lambda: [0] * 4)
     virus: int = 0
+    column_phase: int = 0
+    row_phase: int = 0
 
     def copy(self):
         return Config(list(self.shifts), list(self.offsets), list(self.a), list(self.b),
-                      list(self.c), list(self.black), self.virus)
+                      list(self.c), list(self.black), self.virus, self.column_phase, self.row_phase)
 
 
 # header word
@@ -88,7 +90,7 @@
         return [(config.a[k] & 0xFFFF) | ((config.b[k] & 0xFFFF) << 16)
                 | ((config.c[k] & 0xFFFF) << 32) | ((config.black[k] & 0xFFFF) << 48)
                 for k in range(4)]
-    return [config.virus & 1]
+    return [(config.virus & 1) | ((config.column_phase & 1) << 1) | ((config.row_phase & 1) << 2)]
 
 
 def config_packet(config, section):
@@ -117,6 +119,8 @@
         config.black = [(payload[k] >> 48) & 0xFFFF for k in range(4)]
     else:
         config.virus = payload[0] & 1
+        config.column_phase = (payload[0] >> 1) & 1
+        config.row_phase = (payload[0] >> 2) & 1
 
 
 # beats
diff -ruN a/model/vst.py b/model/vst.py
--- a/model/vst.py	2026-12-24 03:06:23.895276894 +0000
+++ b/model/vst.py	2026-12-24 03:06:40.263135014 +0000
@@ -1,8 +1,8 @@
 PIXEL_MAX = 65535
 
 
-def channel(row, column):
-    return 2 * (row & 1) + (column & 1)
+def channel(row, column, column_phase=0, row_phase=0):
+    return 2 * ((row + row_phase) & 1) + ((column + column_phase) & 1)
 
 
 def inverse(x, a, b, c, black):
@@ -17,7 +17,7 @@
     for y, row in enumerate(image):
         out = []
         for z, x in enumerate(row):
-            k = channel(y, z)
+            k = channel(y, z, config.column_phase, config.row_phase)
             out.append(inverse(x, config.a[k], config.b[k], config.c[k], config.black[k]))
         pixels.append(out)
     return pixels
@@ -54,7 +54,9 @@
 def forward_stripe(pixels, config):
     image = []
     for y, row in enumerate(pixels):
-        image.append([forward(p, config.a[channel(y, z)], config.b[channel(y, z)],
-                              config.c[channel(y, z)], config.black[channel(y, z)])
-                      for z, p in enumerate(row)])
+        out = []
+        for z, p in enumerate(row):
+            k = channel(y, z, config.column_phase, config.row_phase)
+            out.append(forward(p, config.a[k], config.b[k], config.c[k], config.black[k]))
+        image.append(out)
     return image
--- a/tests/test_model.py	2026-12-24 03:06:23.900747176 +0000
+++ b/tests/test_model.py	2026-12-24 03:08:47.723502346 +0000
@@ -144,7 +144,8 @@
 
 # decoder on the committed cases
 
-CASE_NAMES = ("workload", "stalls", "planes", "errors", "saturation", "frames", "reset_a", "reset_b", "random")
+CASE_NAMES = ("workload", "stalls", "planes", "errors", "saturation", "frames", "reset_a", "reset_b", "random", "phase",
+              "phase_errors")
 
 
 @pytest.fixture(scope="module")
@@ -383,3 +384,155 @@
 def test_schedule_meets_stripe_period():
     workload = cases.workload()["workload"]
     assert max(schedule.periods(schedule.run(workload, 5))) <= 1150
+
+
+# Bayer phase
+
+PHASES = ((0, 0), (1, 0), (0, 1), (1, 1))
+
+
+def flat_config(column_phase, row_phase):
+    """Zero gain and offset, so that every pixel is its channel's black level."""
+    config = stream.Config()
+    config.shifts = [3] * 10
+    config.black = [1000, 2000, 3000, 4000]
+    config.column_phase = column_phase
+    config.row_phase = row_phase
+    return config
+
+
+def pixel_grid(output):
+    """Stripe pixels by row and column from 1,024 beats."""
+    grid = []
+    for y in range(8):
+        row = []
+        for beat in output[128 * y:128 * (y + 1)]:
+            row += [beat[0] & 0xFFFF, beat[0] >> 16]
+        grid.append(row)
+    return grid
+
+
+def test_control_word_carries_phase():
+    for virus in (0, 1):
+        for column_phase, row_phase in PHASES:
+            config = stream.Config(virus=virus, column_phase=column_phase, row_phase=row_phase)
+            word = stream.section_payload(config, stream.SECTION_CONTROL)[0]
+            assert word == virus | (column_phase << 1) | (row_phase << 2)
+            parsed = stream.Config()
+            stream.apply_section(parsed, stream.SECTION_CONTROL, [word | 0xFFFF_FFFF_FFFF_FFF8])
+            assert (parsed.virus, parsed.column_phase, parsed.row_phase) == (virus, column_phase, row_phase)
+            copied = config.copy()
+            assert (copied.virus, copied.column_phase, copied.row_phase) == (virus, column_phase, row_phase)
+
+
+def test_channel_of_each_phase():
+    for column_phase, row_phase in PHASES:
+        for y in range(8):
+            for z in range(256):
+                expected = 2 * ((y + row_phase) % 2) + (z + column_phase) % 2
+                assert vst.channel(y, z, column_phase, row_phase) == expected
+    assert [vst.channel(0, 0, px, py) for px, py in PHASES] == [0, 1, 2, 3]
+    assert all(vst.channel(y, z) == 2 * (y % 2) + z % 2 for y in range(2) for z in range(2))
+
+
+@pytest.mark.parametrize("column_phase, row_phase", PHASES)
+def test_phase_selects_black_level(column_phase, row_phase):
+    config = flat_config(column_phase, row_phase)
+    grid = pixel_grid(single_frame_output([encoder.zero_stripe()], config))
+    for y in range(8):
+        for z in range(256):
+            assert grid[y][z] == config.black[2 * ((y + row_phase) % 2) + (z + column_phase) % 2]
+
+
+@pytest.mark.parametrize("column_phase, row_phase", PHASES)
+def test_phase_round_trip(column_phase, row_phase):
+    rng = random.Random(51)
+    config = encoder.natural_config()
+    config.black = [64, 600, 1200, 1800]
+    config.column_phase = column_phase
+    config.row_phase = row_phase
+    pixels = encoder.natural_stripe(rng, 0)
+    grid = pixel_grid(single_frame_output([encoder.encode_stripe(pixels, config)], config))
+    error = sum(abs(grid[y][z] - pixels[y][z]) for y in range(8) for z in range(256))
+    assert error / 2048 < 200
+
+
+def test_phase_switches_with_the_set():
+    stripes = [encoder.zero_stripe()] * 5
+    first = flat_config(1, 0)
+    second = flat_config(0, 1)
+    second.black = [100, 200, 300, 400]
+    packets = stream.frame_packets(stripes[:2], first) + stream.frame_packets(stripes[2:3], second)
+
+    # control alone, then channel terms alone: the phase is copied with the set when it opens
+    control = second.copy()
+    control.column_phase = 1
+    control.row_phase = 1
+    packets += stream.frame_packets(stripes[3:4], control, (stream.SECTION_CONTROL,))
+    channel = control.copy()
+    channel.black = [5, 6, 7, 8]
+    packets += stream.frame_packets(stripes[4:5], channel, (stream.SECTION_CHANNEL,))
+    model = decoder.run(beats(packets))
+    assert model.errors == 0 and model.tags == [1, 1, 0, 1, 0]
+    for stripe, config in enumerate((first, first, second, control, channel)):
+        expected = single_frame_output([stripes[0]], config)
+        assert [beat[0] for beat in model.output[1024 * stripe:1024 * (stripe + 1)]] == [beat[0] for beat in expected]
+
+
+def test_phase_of_malformed_control_packet():
+    rng = random.Random(53)
+    config = flat_config(1, 0)
+    written = flat_config(0, 1)
+    good = flat_config(1, 1)
+
+    # oversized after word 0: the word is written, but the section is missing until it comes again
+    oversized = [stream.config_packet(written, stream.SECTION_CONTROL) + [0]]
+    packets = stream.config_packets(config) + frame(rng, 1) + oversized
+    model = decoder.run(beats(packets))
+    other = model.sets[1 - model.current]
+    assert (other.column_phase, other.row_phase) == (0, 1)
+    assert model.received == [True, True, True, False]
+    model = decoder.run(beats(packets + frame(rng, 1)))
+    assert (model.errors, model.stripe_count) == (2, 1)
+    model = decoder.run(beats(packets + frame(rng, 1) + [stream.config_packet(good, stream.SECTION_CONTROL)]
+                              + frame(rng, 1)))
+    assert (model.errors, model.stripe_count) == (2, 2)
+    assert pixel_grid(model.output[1024:])[0][:2] == [4000, 3000]
+
+    # wrong length: rejected at the header, nothing written, the section stays received
+    wrong = stream.config_packet(written, stream.SECTION_CONTROL)
+    wrong[0] = stream.header(stream.TYPE_CONFIG, 2, stream.SECTION_CONTROL)
+    model = decoder.run(beats(stream.config_packets(config) + frame(rng, 1) + [wrong + [0]] + frame(rng, 1)))
+    assert (model.errors, model.stripe_count) == (1, 2)
+    assert pixel_grid(model.output[1024:])[0][:2] == [2000, 1000]
+
+
+def test_phase_cases_depend_on_each_phase_bit(generated, monkeypatch):
+    original = vst.channel
+    phases = []
+    beats_of_stripe = decoder.Stripe.beats
+
+    def recording(self):
+        phases.append((self.config.column_phase, self.config.row_phase))
+        return beats_of_stripe(self)
+
+    monkeypatch.setattr(decoder.Stripe, "beats", recording)
+    for name in ("phase", "phase_errors"):
+        phases.clear()
+        expected = decoder.run(generated[name]).output
+        stripe_phases = list(phases)
+        assert name != "phase" or set(stripe_phases) == set(PHASES)
+        for bit, ignored in ((0, lambda y, z, px=0, py=0: original(y, z, 0, py)),
+                             (1, lambda y, z, px=0, py=0: original(y, z, px, 0))):
+            monkeypatch.setattr(vst, "channel", ignored)
+            output = decoder.run(generated[name]).output
+            monkeypatch.setattr(vst, "channel", original)
+            for stripe, phase in enumerate(stripe_phases):
+                changed = sum(a[0] != b[0] for a, b in zip(expected[1024 * stripe:1024 * (stripe + 1)],
+                                                           output[1024 * stripe:1024 * (stripe + 1)]))
+                assert (changed > 256) == (phase[bit] == 1), (name, stripe, phase, bit, changed)
+
+
+def test_phase_error_case_count():
+    case, count = cases.phase_errors()
+    assert decoder.run(case["phase_errors"]).errors == count
