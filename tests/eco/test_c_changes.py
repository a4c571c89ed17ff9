# ============================================================================
# test_c_changes.py : cell and net comparison of the stepping C change table
# ============================================================================

import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "eco"))
from c_changes import (cell_faults, clock_rows, differing_nets, element_layers, net_list_faults, parse_net,  # noqa: E402
                       read_high_inputs, read_net_list, read_tech_layers, spare_use, tie_faults)

TECH_LEF = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lef",
                        "asap7_tech_1x_201209.lef")

B_CELLS = {
    "u_core.flop": ("SDFHx1_ASAP7_75t_L", 100, 200, "PLACED", "N"),
    "spare_0_NOR2xp33_1": ("NOR2xp33_ASAP7_75t_L", 300, 200, "PLACED", "FS"),
    "spare_0_tielo": ("TIELOx1_ASAP7_75t_L", 400, 200, "PLACED", "N"),
    "FILLER_1": ("FILLERxp5_ASAP7_75t_L", 500, 200, "PLACED", "N"),
}


def nets_of(lines):
    return dict(parse_net(line, "test.def") for line in lines)


def changed(name, index, value):
    cells = dict(B_CELLS)
    fields = list(cells[name])
    fields[index] = value
    cells[name] = tuple(fields)
    return cells


class CellFaults(unittest.TestCase):
    def test_same_cells_pass(self):
        self.assertEqual(cell_faults(B_CELLS, dict(B_CELLS)), [])

    def test_moved_resized_turned_fail(self):
        self.assertEqual(len(cell_faults(B_CELLS, changed("u_core.flop", 1, 154))), 1)
        self.assertEqual(len(cell_faults(B_CELLS, changed("spare_0_NOR2xp33_1", 0, "NOR2x1_ASAP7_75t_L"))), 1)
        self.assertEqual(len(cell_faults(B_CELLS, changed("u_core.flop", 4, "FS"))), 1)

    def test_fill_counts(self):
        cells = dict(B_CELLS)
        del cells["FILLER_1"]
        self.assertEqual(cell_faults(B_CELLS, cells), ["FILLER_1 removed"])
        cells = dict(B_CELLS, FILLER_2=("FILLERxp5_ASAP7_75t_L", 554, 200, "PLACED", "N"))
        self.assertEqual(cell_faults(B_CELLS, cells), ["FILLER_2 added (FILLERxp5_ASAP7_75t_L)"])


class Nets(unittest.TestCase):
    def test_routing_read_by_layer(self):
        name, (pins, segments) = parse_net(
            "- n1 ( u_core.flop QN ) ( spare_0_NOR2xp33_1 A ) + USE SIGNAL "
            "+ ROUTED M2 ( 100 200 ) ( 300 * ) NEW M3 ( 300 200 ) ( * 400 ) ;", "test.def")
        self.assertEqual(name, "n1")
        self.assertEqual(pins, {("u_core.flop", "QN"), ("spare_0_NOR2xp33_1", "A")})
        self.assertEqual(sorted(layer for layer, _ in segments), ["M2", "M3"])

    def test_spare_use(self):
        nets = dict([
            parse_net("- lo ( spare_0_tielo L ) ( spare_0_NOR2xp33_1 A ) ;", "test.def"),
            parse_net("- out ( spare_0_NOR2xp33_1 Y ) ( u_core.flop D ) ;", "test.def"),
        ])
        spares = spare_use(B_CELLS, nets)
        self.assertEqual(spares["spare_0_NOR2xp33_1"], ("NOR2", True))
        self.assertEqual(spares["spare_0_tielo"], ("TIELO", False))
        del nets["out"]
        self.assertEqual(spare_use(B_CELLS, nets)["spare_0_NOR2xp33_1"], ("NOR2", False))


class Layers(unittest.TestCase):
    def setUp(self):
        self.order, self.cuts, self.via_cuts = read_tech_layers(TECH_LEF)

    def test_kit_vias_have_cut_layers(self):
        self.assertEqual(self.via_cuts["VIA12"], "V1")
        self.assertEqual(self.via_cuts["VIA56"], "V5")
        self.assertLess(self.order.index("M5"), self.order.index("V5"))
        self.assertLess(self.order.index("V5"), self.order.index("M6"))

    def test_via_counts_on_its_cut_layer(self):
        self.assertEqual(element_layers("M5", "( 36444 23760 ) VIA56", self.via_cuts), ["V5"])
        self.assertEqual(element_layers("M1", "( 49761 50679 ) VIA12", self.via_cuts), ["V1"])

    def test_wires_and_patches_count_on_their_metal(self):
        self.assertEqual(element_layers("M6", "( 31644 23760 ) ( 36444 * )", self.via_cuts), ["M6"])
        self.assertEqual(element_layers("M3", "( 54081 41196 ) RECT ( -9 8 9 20 )", self.via_cuts), ["M3"])
        self.assertEqual(element_layers("M3", "TAPER ( 2565 2508 ) ( * 2511 )", self.via_cuts), ["M3"])
        self.assertEqual(element_layers("M2", "( 100 200 ) ( 300 * ) VIA23", self.via_cuts), ["M2", "V2"])

    def test_unknown_via_fails(self):
        with self.assertRaises(SystemExit):
            element_layers("M2", "( 100 200 ) VIA_NOWHERE", self.via_cuts)


class SpareTies(unittest.TestCase):
    CELLS = dict(B_CELLS, spare_0_NAND2xp33_1=("NAND2xp33_ASAP7_75t_L", 350, 200, "PLACED", "N"),
                 spare_0_tiehi=("TIEHIx1_ASAP7_75t_L", 450, 200, "PLACED", "N"))

    def nets(self, nand_net):
        lines = ["- lo ( spare_0_tielo L ) ( spare_0_NOR2xp33_1 A ) ( spare_0_NOR2xp33_1 B ) ;",
                 "- hi ( spare_0_tiehi H ) ;"]
        lines = [line.replace(" ;", " ( spare_0_NAND2xp33_1 A ) ( spare_0_NAND2xp33_1 B ) ;")
                 if line.startswith(f"- {nand_net} ") else line for line in lines]
        return nets_of(lines)

    def test_stage_levels_pass(self):
        nets = self.nets("hi")
        self.assertEqual(tie_faults(self.CELLS, nets, spare_use(self.CELLS, nets), {"NAND2", "AOI22", "INV"}), [])

    def test_released_spare_tied_low_fails(self):
        nets = self.nets("lo")
        faults = tie_faults(self.CELLS, nets, spare_use(self.CELLS, nets), {"NAND2", "AOI22", "INV"})
        self.assertEqual(faults, ["spare_0_NAND2xp33_1/A is on lo, not on a TIEHI cell",
                                  "spare_0_NAND2xp33_1/B is on lo, not on a TIEHI cell"])

    def test_settings_give_the_high_functions(self):
        settings = os.path.join(os.path.dirname(__file__), "..", "..", "flow", "settings.tcl")
        self.assertEqual(read_high_inputs(settings), {"NAND2", "AOI22", "INV"})


class ClockNets(unittest.TestCase):
    B = ["- clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK + NONDEFAULTRULE clock_trunk "
         "+ ROUTED M5 ( 2604 144 ) ( * 656 ) NEW M5 ( 2604 656 ) VIA56 ;"]

    def setUp(self):
        self.order, _, self.via_cuts = read_tech_layers(TECH_LEF)

    def test_same_trunk_passes(self):
        rows, differing = clock_rows(nets_of(self.B), nets_of(self.B), {"clk"}, self.via_cuts, self.order)
        self.assertEqual(differing, [])
        self.assertEqual(rows, [["M5", 1, 1], ["V5", 1, 1]])

    def test_moved_trunk_fails(self):
        moved = [self.B[0].replace("( * 656 )", "( * 692 )")]
        _, differing = clock_rows(nets_of(self.B), nets_of(moved), {"clk"}, self.via_cuts, self.order)
        self.assertEqual(differing, ["clk"])


B_NETS = [
    "- n1 ( u_core.flop QN ) ( spare_0_NOR2xp33_1 A ) + USE SIGNAL + ROUTED M2 ( 100 200 ) ( 300 * ) ;",
    "- n2 ( _1_ Y ) ( _2_ A ) + USE SIGNAL + ROUTED M2 ( 400 200 ) ( 600 * ) NEW M1 ( 400 200 ) VIA12 ;",
    "- n3 ( _3_ Y ) ( _4_ A ) + USE SIGNAL + ROUTED M3 ( 700 200 ) ( * 400 ) ;",
]


class NetList(unittest.TestCase):
    def setUp(self):
        self.start = nets_of(B_NETS)
        final = list(B_NETS)
        final[0] = "- n1 ( u_core.flop QN ) ( spare_0_NOR2xp33_1 A ) + USE SIGNAL + ROUTED M2 ( 100 200 ) ( 336 * ) ;"
        final.append("- eco_c_gate ( spare_0_NOR2xp33_1 Y ) ( _4_ B ) + USE SIGNAL + ROUTED M2 ( 300 200 ) ( 700 * ) ;")
        self.final = final

    def test_true_list_passes(self):
        differing = set(differing_nets(self.start, nets_of(self.final)))
        self.assertEqual(differing, {"n1", "eco_c_gate"})
        self.assertEqual(net_list_faults(differing, {"n1", "eco_c_gate"}), [])

    def test_extra_rerouted_net_fails(self):
        self.final[1] = "- n2 ( _1_ Y ) ( _2_ A ) + USE SIGNAL + ROUTED M2 ( 400 164 ) ( 600 * ) NEW M1 ( 400 200 ) VIA12 ;"
        faults = net_list_faults(set(differing_nets(self.start, nets_of(self.final))), {"n1", "eco_c_gate"})
        self.assertEqual(faults, ["n2 differs from B but the ECO did not change or route it"])

    def test_listed_net_equal_to_b_fails(self):
        faults = net_list_faults(set(differing_nets(self.start, nets_of(self.final))), {"n1", "n3", "eco_c_gate"})
        self.assertEqual(faults, ["n3 is on the ECO's list but equals B"])

    def test_missing_or_empty_list_fails(self):
        with self.assertRaises(SystemExit):
            read_net_list(os.path.join(os.path.dirname(__file__), "no_such_list.txt"))
        with tempfile.NamedTemporaryFile("w", suffix=".txt") as empty:
            with self.assertRaises(SystemExit):
                read_net_list(empty.name)


if __name__ == "__main__":
    unittest.main()
