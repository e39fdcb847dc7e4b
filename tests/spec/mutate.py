#!/usr/bin/env python3
"""Plants one fault at a time in a copy of the model for the specification tests to catch."""
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# (file, original text, faulty text, what the fault does)
FAULTS = [
    ("fixed.py", "(_int(x) + (1 << (k - 1))) >> k", "(_int(x) + (1 << (k - 1)) - 1) >> k",
     "rnd rounds halves down"),
    ("fixed.py", "NUM_TONES - NUM_TAPS)", "NUM_TONES - NUM_TAPS - 1)",
     "window stops one tone early"),
    ("fixed.py", "f = ((x >> down) << up) & 15", "f = ((x >> down) << up) & 7",
     "L() keeps three mantissa bits"),
    ("fixed.py", "shift = CAL_FRAC_BITS + 2", "shift = CAL_FRAC_BITS + 1",
     "calibration drops one bit too few"),
    ("fixed.py", "d = np.where(e1 > n3, e1 - n3, 0)", "d = np.where(e1 > n3, e1, 0)",
     "noise correction not subtracted"),
    ("fixed.py", "e = sat(4 * _int(y) - t, STATE_BITS)", "e = 4 * _int(y) - t",
     "innovation not saturated"),
    ("link.py", "| ((calset & 1) << 2))", "| ((calset & 1) << 1))",
     "calibration set in header bit 1"),
    ("buffer.py", "<= 0x7FFF", "<= 0x8000", "half range counts as newer"),
    ("buffer.py", "elif block.al < ingest.in_al:", "elif block.al < ingest.in_al - 1:",
     "repeat of the last AL accepted"),
    ("buffer.py", "if self.commit_pending or self.set_in_use(pending, event.busy):",
     "if self.set_in_use(pending, event.busy):", "write accepted while a commit is pending"),
    ("buffer.py", "            if sounding.in_al < NUM_ALS:\n",
     "            if sounding.in_al < NUM_ALS or sounding is self.ingest:\n",
     "ingest sounding keeps its set until the next opens"),
    ("buffer.py", "            self.cal_active ^= 1\n            self.commit_pending = False",
     "            self.cal_active ^= 1", "pending commit never clears"),
    ("fixed.py", "POWER_SHIFT = 5", "POWER_SHIFT = 4", "report power shifted by 4"),
    ("fixed.py", "residual[..., 1:-1] = ", "residual[..., 2:] = ", "residual one tone late"),
    ("link.py", "return ((num & 0xFFFF) << 16) | 1", "return (num & 0xFFFF) << 16",
     "report header without its marker"),
    ("link.py", "while x >> (MANTISSA_BITS + 4 * exponent):",
     "while x >> (MANTISSA_BITS - 1 + 4 * exponent):", "code mantissa one bit short"),
    ("link.py", "(count << 16)", "(count << 17)", "antenna count one bit high"),
    ("buffer.py", "if al == NUM_ALS - 1:", "if al == NUM_ALS - 2:", "report before AL 255"),
    ("buffer.py", "        self.ingest.contributions[al] = options\n",
     "        self.ingest.contributions[al] = options\n"
     "        self.ingest.contributions.setdefault(al - 1, options)\n",
     "skipped AL counted in the report"),
]


def main():
    missed = 0
    for name, original, faulty, what in FAULTS:
        with tempfile.TemporaryDirectory() as work:
            shutil.copytree(os.path.join(ROOT, "model"), os.path.join(work, "model"))
            shutil.copytree(os.path.join(ROOT, "tests", "spec"), os.path.join(work, "tests", "spec"))
            path = os.path.join(work, "model", "chbuf_model", name)
            with open(path) as source:
                text = source.read()
            if text.count(original) != 1:
                print("STALE  %-45s the line to change is not found once in %s" % (what, name))
                missed += 1
                continue
            with open(path, "w") as source:
                source.write(text.replace(original, faulty))
            result = subprocess.run([sys.executable, "-m", "pytest", "-q", "-x", "-p", "no:cacheprovider",
                                     os.path.join(work, "tests", "spec")],
                                    capture_output=True, text=True, cwd=work)
            caught = result.returncode != 0
            print("%-6s %s" % ("CAUGHT" if caught else "MISSED", what))
            missed += 0 if caught else 1
    print("%d of %d faults caught" % (len(FAULTS) - missed, len(FAULTS)))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
