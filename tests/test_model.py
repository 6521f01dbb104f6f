#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import palila_model as pm  # noqa: E402

failures = []
checks = 0


def expect(name, seen, wanted):
    global checks
    checks += 1
    if seen != wanted:
        failures.append("%s: expected %r, model gives %r" % (name, wanted, seen))


# REVIEW EXAMPLES
points = [100, 7, 3, 1000, 30, 5, 9, 600]
expect("step P3 to P4 taken the short way", pm.to_signed(points[4] - points[3], 10), 54)
expect("phase P3 = 1000, P4 = 30, w = 128", pm.calibration_phase(points, 3, 128), 768)
expect("point 7 ignores the weight, w = 0", pm.calibration_phase(points, 7, 0), 600 * 256)
expect("point 7 ignores the weight, w = 255", pm.calibration_phase(points, 7, 255), 600 * 256)
expect("code of the P3 example", pm.fine_code(0, 0x1234, 3, 128, points), 0)
expect("code of the point 7 example", pm.fine_code(0, 0x1234, 7, 128, points), 75)

# STEPS ACROSS ZERO
expect("1023 to 0 at w = 255 rounds to code 0", pm.fine_code(0, 0, 0, 255, [1023, 0] + [0] * 6), 0)
expect("512 to 0 is a step of -512", pm.calibration_phase([512, 0] + [0] * 6, 0, 255), 512)

# DELAY
expect("offset alone", pm.delay(0, 0, 0x0040, 0, 0), (1, 0))
expect("x = 1, u = 0.5", pm.delay(1, 0, 0, 0x4000, 0), (0, 512))
expect("negative delay wraps", pm.delay(0xFFFF, 0, 0, 0x7FFF, 0), (1023, 0xFC00))
expect("1/64 turn of residual phase", pm.fine_code(512, 0x8000, 0, 0, [0] * 8), 2)

# ELEMENT WORD
cal = pm.CalWord(0, 0, 0x0040, points)
subbands = [(7 << 16) | (s << 24) | s for s in range(16)]
word = sum(75 << (7 * s) for s in range(16)) | (1 << 112)
expect("element word, every subband at point 7", pm.element_word(cal.pack(), 0x12345678, subbands), word)
expect("calibration word round trip", pm.CalWord.unpack(cal.pack()).pack(), cal.pack())
expect("calibration beats", cal.beats()[1] & 0xFFFF, 0x0040)
expect("beat order", [a for a, _ in pm.stream_beats([0, 0, 0], 1)[:3]], [0x100, 0x101, 0x102])

# RESPONSES
model = pm.Palila()
expect("STATUS after reset", model.send([0x80000000]), [(0x81000000, pm.FULL), (0, pm.FULL)])
expect("unknown opcode 9", model.send([0x90000003]), [(0x90010003, pm.FULL)])
expect("CAL_WRITE with three payload words", model.send([0x53000004, 1, 2, 3]), [(0x50020004, pm.FULL)])
expect("BEAM_READ of entry 16", model.send([0x20000010]), [(0x20030010, pm.FULL)])
expect("subband bits 23:19 dropped", model.send([0x31000002, 0xFFFFFFFF, 0x40000002])[-1], (0xFF07FFFF, pm.FULL))
for element in range(pm.ELEMENTS):
    for part in range(pm.PARTITIONS):
        model.partitions[part].calibration[element] = 0
expect("REFRESH", model.send([0x70000001]), [(0x70000001, pm.FULL)])
expect("REFRESH during the stream", model.send([0x70000001]), [(0x70040001, pm.FULL)])
expect("STATUS during the stream", model.send([0x80000000])[-1], (0x2, pm.FULL))
expect("strobe during the stream", model.strobe(), "0")
model.streams_ended()
expect("strobe once armed", model.strobe(), "1")
expect("second strobe", model.strobe(), "0")
expect("STATUS after the switch", model.send([0x80000000])[-1], (0x204, pm.FULL))

for failure in failures:
    print("FAIL " + failure)
print("%d passed, %d failed" % (checks - len(failures), len(failures)))
sys.exit(1 if failures else 0)
