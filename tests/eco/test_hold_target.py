#!/usr/bin/env python3
# ============================================================================
# test_hold_target.py : B ECO stop on hold under its target
# ============================================================================

import pathlib
import subprocess
import unittest

TIMING = pathlib.Path(__file__).resolve().parents[2] / "eco" / "timing.tcl"


def faults(endpoints, target):
    pairs = " ".join(f"{{{pin}}} {slack}" for pin, slack in endpoints.items())
    script = (f"source {TIMING}\n"
              f"set timing [dict create scenes {{}} endpoints [dict create {pairs}]]\n"
              f"puts [join [hold_target_faults $timing {target}] \\n]\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return result.stdout.strip()


class HoldTarget(unittest.TestCase):
    def test_register_under_target_fails(self):
        found = faults({"u_a/D": 6.50, "u_b/SI": 6.80, "u_c/D": 7.20}, 7)
        self.assertEqual(found, "2 endpoints under the 7 ps hold target in their own sessions, worst 6.50 ps at u_a/D")

    def test_macro_pin_under_target_fails(self):
        found = faults({"u_bank.u_ram/wd_in[3]": 5.10}, 7)
        self.assertIn("worst 5.10 ps at u_bank.u_ram/wd_in[3]", found)

    def test_budget_tolerance_passes(self):
        self.assertEqual(faults({"u_a/D": 6.995, "u_b/D": 7.00}, 7), "")

    def test_port_is_left_to_the_scene_check(self):
        self.assertEqual(faults({"m_tape_tdata[3]": 2.00}, 7), "")

    def test_raised_target_fails(self):
        self.assertIn("1 endpoints under the 9 ps", faults({"u_a/D": 7.12}, 9))


if __name__ == "__main__":
    unittest.main()
