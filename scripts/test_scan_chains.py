import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_chains.py")

CHAINS = [
    "chain\tclock\tscan_in\tscan_out\tposition\tinstance",
    "0\tclk\tscan_in[0]\tscan_out[0]\t0\tu_a.q_reg[0]",
    "0\tclk\tscan_in[0]\tscan_out[0]\t1\tu_b.q_reg[0]",
    "0\tclk\tscan_in[0]\tscan_out[0]\t2\tu_a.q_reg[1]",
    "1\tpclk\tscan_in[1]\tscan_out[1]\t0\tu_apb.q_reg",
    "1\tpclk\tscan_in[1]\tscan_out[1]\t1\tu_apb.r_reg",
]
LOCKUP_HEADER = "chain\tafter_position\tinstance\tclock_net"
LOCKUPS = [
    LOCKUP_HEADER,
    "0\t0\tscan_lockup_0_0\tu_a._0100_",
    "0\t1\tscan_lockup_0_1\tclk",
]

NETLIST = r"""module fqv_slice (clk, pclk, scan_in, scan_out);
 ICGx4_ASAP7_75t_SL \u_a.u_icg  (.CLK(clk), .ENA(en_a), .SE(se), .GCLK(gclk_a));
 ICGx4_ASAP7_75t_SL \u_b.u_icg  (.CLK(clk), .ENA(en_b), .SE(se), .GCLK(gclk_b));
 BUFx4_ASAP7_75t_SL clkbuf_leaf_0 (.A(gclk_a), .Y(leaf_a));
 SDFHx1_ASAP7_75t_R \u_a.q_reg[0]  (.CLK(leaf_a), .D(d0), .SE(se), .SI(\scan_in[0] ), .QN(q0));
 DLLx1_ASAP7_75t_R scan_lockup_0_0 (.CLK(gclk_a), .D(q0), .Q(scan_lockup_0_0_q));
 BUFx2_ASAP7_75t_R rebuffer1 (.A(scan_lockup_0_0_q), .Y(net1));
 SDFHx1_ASAP7_75t_R \u_b.q_reg[0]  (.CLK(gclk_b), .D(d1), .SE(se), .SI(net1), .QN(q1));
 INVx1_ASAP7_75t_R rebuffer2 (.A(q1), .Y(net2));
 INVx1_ASAP7_75t_R rebuffer3 (.A(net2), .Y(net3));
 DLLx2_ASAP7_75t_L scan_lockup_0_1 (.CLK(gclk_b), .D(net3), .Q(scan_lockup_0_1_q));
 SDFHx1_ASAP7_75t_R \u_a.q_reg[1]  (.CLK(leaf_a), .D(d2), .SE(se), .SI(scan_lockup_0_1_q), .QN(q2));
 SDFHx1_ASAP7_75t_R \u_apb.q_reg  (.CLK(pclk), .D(d3), .SE(se), .SI(\scan_in[1] ), .QN(q3));
 SDFHx1_ASAP7_75t_R \u_apb.r_reg  (.CLK(pclk), .D(d4), .SE(se), .SI(q3), .QN(q4));
endmodule
"""


class ScanChainsTest(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.chains = self.write("test.chains", CHAINS)

    def tearDown(self):
        self.folder.cleanup()

    def write(self, name, lines):
        path = os.path.join(self.folder.name, name)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return path

    def run_script(self, *extra):
        include = os.path.join(self.folder.name, "out", "fqv_scan_chains.svh")
        result = subprocess.run([sys.executable, SCRIPT, self.chains, include, *extra],
                                capture_output=True, text=True)
        if not os.path.exists(include):
            return result, None
        with open(include) as handle:
            return result, handle.read()

    def assert_fails(self, lines, message):
        path = self.write("bad.lockups", lines)
        result, text = self.run_script("--lockups", path)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("scan chains FAIL", result.stdout)
        self.assertIn(message, result.stdout)
        self.assertIsNone(text)

    def test_latches_leave_the_include_alone(self):
        plain, plain_text = self.run_script()
        self.assertEqual(plain.returncode, 0, plain.stdout)
        latched, latched_text = self.run_script("--lockups", self.write("good.lockups", LOCKUPS))
        self.assertEqual(latched.returncode, 0, latched.stdout)
        self.assertEqual(plain_text, latched_text)
        self.assertIn("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{3, 2};", latched_text)
        self.assertIn("chain 0  clk   length    3  inverts 1  lockups 2", latched.stdout)
        self.assertIn("chain 1  pclk  length    2  inverts 0  lockups 0", latched.stdout)

    def test_header_only(self):
        result, text = self.run_script("--lockups", self.write("empty.lockups", [LOCKUP_HEADER]))
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("lockups 0", result.stdout)

    def test_unknown_chain(self):
        self.assert_fails([LOCKUP_HEADER, "2\t0\tscan_lockup_2_0\tclk"], "names chain 2")

    def test_position_past_the_last_link(self):
        self.assert_fails([LOCKUP_HEADER, "0\t2\tscan_lockup_0_0\tclk"], "after position 2 of chain 0")

    def test_latch_listed_as_a_stage(self):
        self.assert_fails([LOCKUP_HEADER, "0\t0\tu_b.q_reg[0]\tclk"], "is a stage of the chains file")

    def test_second_latch_on_one_link(self):
        self.assert_fails(LOCKUPS + ["0\t1\tscan_lockup_0_2\tclk"], "second latch after position 1")

    def test_repeated_instance(self):
        self.assert_fails(LOCKUPS + ["1\t0\tscan_lockup_0_1\tpclk"], "repeats instance scan_lockup_0_1")

    def test_bad_header(self):
        self.assert_fails(["chain\tposition\tinstance\tclock_net"] + LOCKUPS[1:], "header line")

    def test_unparsed_line(self):
        self.assert_fails([LOCKUP_HEADER, "0\tfirst\tscan_lockup_0_0\tclk"], "cannot be parsed")
        self.assert_fails([LOCKUP_HEADER, "0\t0\tscan_lockup_0_0"], "cannot be parsed")

    def run_netlist(self, text):
        lockups = self.write("good.lockups", LOCKUPS)
        netlist = os.path.join(self.folder.name, "test.v")
        with open(netlist, "w") as handle:
            handle.write(text)
        return self.run_script("--lockups", lockups, "--netlist", netlist)

    def assert_netlist_fails(self, old, new, message):
        self.assertIn(old, NETLIST)
        result, text = self.run_netlist(NETLIST.replace(old, new))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn(message, result.stdout)
        self.assertIsNone(text)

    def test_netlist_passes(self):
        result, text = self.run_netlist(NETLIST)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("lockups 2", result.stdout)

    def test_latch_on_the_capture_clock(self):
        self.assert_netlist_fails("scan_lockup_0_0 (.CLK(gclk_a)", "scan_lockup_0_0 (.CLK(gclk_b)",
                                  "scan_lockup_0_0 is clocked from u_b.u_icg GCLK")

    def test_latch_of_the_other_kind(self):
        self.assert_netlist_fails("DLLx2_ASAP7_75t_L scan_lockup_0_1", "DHLx1_ASAP7_75t_R scan_lockup_0_1",
                                  "is DHLx1_ASAP7_75t_R, not a DLL")

    def test_latch_that_inverts(self):
        self.assert_netlist_fails(".D(net3)", ".D(net2)", "with 1 inversions")

    def test_latch_off_the_link(self):
        self.assert_netlist_fails(".SI(net1)", ".SI(q0)", "u_b.q_reg[0] SI comes from u_a.q_reg[0] QN")

    def test_latch_missing(self):
        self.assert_netlist_fails("scan_lockup_0_0 (", "lockup_0_0 (", "scan_lockup_0_0 is not in the netlist")

    def test_latch_not_listed(self):
        self.assert_netlist_fails("endmodule", " DLLx1_ASAP7_75t_R stray (.CLK(pclk), .D(q4), .Q(x));\nendmodule",
                                  "latch stray is in no row")

    def test_netlist_needs_lockups(self):
        result, text = self.run_script("--netlist", os.path.join(self.folder.name, "test.v"))
        self.assertEqual(result.returncode, 2)

    def test_missing_file(self):
        result, text = self.run_script("--lockups", os.path.join(self.folder.name, "none.lockups"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("cannot read", result.stdout)


if __name__ == "__main__":
    unittest.main()
