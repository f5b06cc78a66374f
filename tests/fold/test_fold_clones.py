# ==============================================================
# test_fold_clones.py
# Cases of the clock-gate copy fold of the routed proof
# ==============================================================

"""Each case writes a small netlist with a clock gate and one copy,
runs scripts/fold_clones.py on it and checks whether the fold goes
through or stops on the copy's enable."""

import pathlib
import subprocess
import sys
import tempfile
import unittest

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "fold_clones.py"

GATES = """ ICGx1_ASAP7_75t_L \\u_gate.u_icg  (.ENA(en_gate),
    .GCLK(gclk_gate),
    .SE(se),
    .CLK(clk));
 ICGx1_ASAP7_75t_L \\u_gate.u_icg_clone_1  (.ENA(en_copy),
    .GCLK(\\u_gate.u_icg_clone_1_gclk ),
    .SE(se),
    .CLK(clk));
 SDFHx1_ASAP7_75t_L r0 (.CLK(gclk_gate),
    .D(d0),
    .QN(q0));
 SDFHx1_ASAP7_75t_L r1 (.CLK(\\u_gate.u_icg_clone_1_gclk ),
    .D(d1),
    .QN(q1));
"""


def cell(master, name, pins):
    body = ",\n    ".join(f".{pin}({net})" for pin, net in pins)
    return f" {master} {name} ({body});\n"


def fold(drivers):
    text = "module top;\n" + "".join(drivers) + GATES + "endmodule\n"
    with tempfile.TemporaryDirectory() as folder:
        netlist = pathlib.Path(folder) / "in.v"
        out = pathlib.Path(folder) / "out.v"
        netlist.write_text(text)
        run = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(netlist), "-o", str(out)],
                             capture_output=True, text=True)
        return run, (out.read_text() if out.exists() else "")


class FoldClones(unittest.TestCase):

    def folds(self, drivers):
        run, text = fold(drivers)
        self.assertEqual(run.returncode, 0, run.stdout + run.stderr)
        self.assertIn("1 copies folded into 1 of 1 gates", run.stdout)
        self.assertNotIn("u_icg_clone_1", text)
        self.assertIn("r1 (.CLK(gclk_gate)", text)

    def stops(self, drivers):
        run, _ = fold(drivers)
        self.assertNotEqual(run.returncode, 0, run.stdout)
        self.assertIn("takes enable en_copy", run.stdout + run.stderr)

    def test_one_net_through_buffers(self):
        self.folds([cell("OR4x1_ASAP7_75t_R", "g0", [("A", "a"), ("B", "b"), ("C", "c"), ("D", "d"), ("Y", "en_gate")]),
                    cell("BUFx2_ASAP7_75t_L", "b0", [("A", "en_gate"), ("Y", "en_copy")])])

    def test_copied_or_with_inputs_in_another_order(self):
        self.folds([cell("OR4x1_ASAP7_75t_R", "g0", [("A", "a"), ("B", "b"), ("C", "c"), ("D", "d"), ("Y", "en_gate")]),
                    cell("OR4x2_ASAP7_75t_L", "g1", [("A", "d"), ("B", "b"), ("C", "c"), ("D", "a"), ("Y", "en_copy")])])

    def test_copied_or_with_a_buffered_input(self):
        self.folds([cell("OR2x2_ASAP7_75t_R", "g0", [("A", "a"), ("B", "b"), ("Y", "en_gate")]),
                    cell("BUFx2_ASAP7_75t_L", "b0", [("A", "b"), ("Y", "b_buf")]),
                    cell("OR2x2_ASAP7_75t_R", "g1", [("A", "a"), ("B", "b_buf"), ("Y", "en_copy")])])

    def test_copied_or_with_another_input(self):
        self.stops([cell("OR4x1_ASAP7_75t_R", "g0", [("A", "a"), ("B", "b"), ("C", "c"), ("D", "d"), ("Y", "en_gate")]),
                    cell("OR4x1_ASAP7_75t_R", "g1", [("A", "a"), ("B", "b"), ("C", "c"), ("D", "e"), ("Y", "en_copy")])])

    def test_another_function_on_the_same_inputs(self):
        self.stops([cell("OR4x1_ASAP7_75t_R", "g0", [("A", "a"), ("B", "b"), ("C", "c"), ("D", "d"), ("Y", "en_gate")]),
                    cell("AND4x1_ASAP7_75t_R", "g1", [("A", "a"), ("B", "b"), ("C", "c"), ("D", "d"), ("Y", "en_copy")])])

    def test_asymmetric_cell_with_pins_swapped(self):
        self.stops([cell("AO21x1_ASAP7_75t_R", "g0", [("A1", "a"), ("A2", "b"), ("B", "c"), ("Y", "en_gate")]),
                    cell("AO21x1_ASAP7_75t_R", "g1", [("A1", "c"), ("A2", "b"), ("B", "a"), ("Y", "en_copy")])])

    def test_inverted_copy(self):
        self.stops([cell("OR2x2_ASAP7_75t_R", "g0", [("A", "a"), ("B", "b"), ("Y", "en_gate")]),
                    cell("INVx1_ASAP7_75t_R", "i0", [("A", "en_gate"), ("Y", "en_copy")])])

    def test_copied_or_with_an_inverted_input(self):
        self.stops([cell("OR2x2_ASAP7_75t_R", "g0", [("A", "a"), ("B", "b"), ("Y", "en_gate")]),
                    cell("INVx1_ASAP7_75t_R", "i0", [("A", "b"), ("Y", "b_inv")]),
                    cell("OR2x2_ASAP7_75t_R", "g1", [("A", "a"), ("B", "b_inv"), ("Y", "en_copy")])])


if __name__ == "__main__":
    unittest.main()
