# ============================================================================
# test_c_splice.py : routed stepping C nets spliced into the patched DEF
# ============================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "eco"))
from c_splice import splice  # noqa: E402

PATCHED = """DESIGN jtb ;
NETS 2 ;
    - held ( _1_ Y ) ( _2_ A ) + USE SIGNAL
      + ROUTED M2 ( 400 200 ) ( 600 * ) ;
    - changed ( _3_ Y ) ( spare_0_nand2 A ) + USE SIGNAL ;
END NETS
END DESIGN
""".splitlines(keepends=True)

ROUTED = """DESIGN jtb ;
SPECIALNETS 1 ;
    - held ( _1_ Y ) ( _2_ A ) + USE SIGNAL
      + ROUTED M2 0 + SHAPE NONE ( 400 200 ) ( 600 * ) ;
END SPECIALNETS
NETS 1 ;
    - changed ( _3_ Y ) ( spare_0_nand2 A ) + USE SIGNAL
      + ROUTED M2 ( 700 200 ) ( 900 * )
      NEW M1 ( 700 200 ) VIA12 ;
END NETS
END DESIGN
""".splitlines(keepends=True)


class Splice(unittest.TestCase):
    def test_changed_net_takes_the_new_wires(self):
        spliced = "".join(splice(PATCHED, ROUTED, ["changed"]))
        self.assertIn("+ ROUTED M2 ( 700 200 ) ( 900 * )\n      NEW M1 ( 700 200 ) VIA12 ;", spliced)
        self.assertIn("- held ( _1_ Y ) ( _2_ A ) + USE SIGNAL\n      + ROUTED M2 ( 400 200 ) ( 600 * ) ;", spliced)

    def test_other_pins_fail(self):
        routed = [line.replace("spare_0_nand2 A", "spare_0_nand2 B") for line in ROUTED]
        with self.assertRaises(SystemExit):
            splice(PATCHED, routed, ["changed"])

    def test_unrouted_net_fails(self):
        routed = [line for line in ROUTED if "700" not in line]
        routed = [line.replace("+ USE SIGNAL\n", "+ USE SIGNAL ;\n") if "- changed" in line else line
                  for line in routed]
        with self.assertRaises(SystemExit):
            splice(PATCHED, routed, ["changed"])

    def test_net_missing_from_routed_fails(self):
        with self.assertRaises(SystemExit):
            splice(PATCHED, ROUTED, ["held"])


if __name__ == "__main__":
    unittest.main()
