import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "models_mini"
CHECK = ROOT / "scripts" / "check_models.py"
sys.path.insert(0, str(ROOT / "scripts"))
import check_models  # noqa: E402

NETLIST = "models_mini.v"
SPEF = "models_mini.spef"
SDC = "models_mini.sdc"
MODEL = "models_mini_slow.lib"
CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"


class TableTest(unittest.TestCase):
    def table(self, text):
        library = check_models.read_liberty_text(f"library (t) {{ {text} }}")
        templates = {group.names[0]: ([group.attributes[f"variable_{n}"] for n in (1, 2)],
                                      [check_models.numbers(group.complex[f"index_{n}"]) for n in (1, 2)])
                     for group in library.find("lu_table_template")}
        return check_models.Table(library.find("cell")[0].find("rise_constraint")[0], templates)

    def test_lookup_between_and_beyond_the_points(self):
        table = self.table("""
            lu_table_template (t2) { variable_1 : related_pin_transition; variable_2 : constrained_pin_transition;
              index_1 ("0, 0.2"); index_2 ("0, 0.4"); }
            cell (c) { rise_constraint (t2) { values ("1.0, 2.0", "3.0, 4.0"); } }""")
        self.assertAlmostEqual(table.lookup({"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}), 1.0)
        self.assertAlmostEqual(table.lookup({"related_pin_transition": 0.1, "constrained_pin_transition": 0.2}), 2.5)
        self.assertAlmostEqual(table.lookup({"related_pin_transition": 0.4, "constrained_pin_transition": 0.0}), 5.0)

    def test_own_index_wins_over_the_template(self):
        table = self.table("""
            lu_table_template (t2) { variable_1 : related_pin_transition; variable_2 : constrained_pin_transition;
              index_1 ("0, 0.2"); index_2 ("0, 0.4"); }
            cell (c) { rise_constraint (t2) { index_2 ("0, 0.8"); values ("1.0, 2.0", "3.0, 4.0"); } }""")
        self.assertAlmostEqual(table.lookup({"related_pin_transition": 0.0, "constrained_pin_transition": 0.4}), 1.5)

    def test_wrong_number_of_values(self):
        with self.assertRaisesRegex(ValueError, "3 values for indices of 2x2"):
            self.table("""
                lu_table_template (t2) { variable_1 : related_pin_transition; variable_2 : constrained_pin_transition;
                  index_1 ("0, 0.2"); index_2 ("0, 0.4"); }
                cell (c) { rise_constraint (t2) { values ("1.0, 2.0", "3.0"); } }""")


class CheckModelsTest(unittest.TestCase):
    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        self.addCleanup(shutil.rmtree, self.folder)
        for path in CASE.iterdir():
            shutil.copy(path, self.folder)

    def edit(self, name, old, new, count=1):
        """Replaces old by new in the copy of a fixture, exactly count times."""
        path = self.folder / name
        text = path.read_text()
        self.assertEqual(len(re.findall(old, text, re.S)), count, f"{old!r} in {name}")
        path.write_text(re.sub(old, new, text, flags=re.S))

    def run_check(self, *extra, model=MODEL):
        return subprocess.run(
            [sys.executable, str(CHECK), "--netlist", str(self.folder / NETLIST), "--top", "models_mini",
             "--spef", str(self.folder / SPEF), "--sdc", "func", str(self.folder / SDC),
             "--model", "func", "slow", str(self.folder / model), "--cell-liberty-dir", str(CELLS),
             "--threads", "1", "--out", str(self.folder / "out"), *extra],
            capture_output=True, text=True, timeout=300)

    def assert_fails(self, result, detail):
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn(detail, result.stdout)
        self.assertTrue(result.stdout.endswith("MODELS CHECK FAILED\n"), result.stdout)

    def test_model_agrees(self):
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"(?m)^func  slow    6/8    24    0     [+-]\d+\.\d .* pass$")
        self.assertIn("func slow: set_max_delay on rst_n left out and timed as a plain check", result.stdout)
        self.assertIn("func slow: no arcs on either side for 2 ports: mode spare", result.stdout)
        self.assertTrue(result.stdout.endswith("MODELS CHECK PASSED\n"), result.stdout)
        self.assertEqual((self.folder / "out" / "compare.txt").read_text(), result.stdout)
        rows = (self.folder / "out" / "arcs_func_slow.csv").read_text().splitlines()
        self.assertEqual(len(rows), 25)

    def test_one_changed_arc(self):
        # the setup of d_in[0] against a rising clk_a, 50 ps more in every entry of its rise table
        path = self.folder / MODEL
        text = path.read_text()
        pin = text.index('pin("d_in[0]")')
        setup = text.index("timing_type : setup_rising;", pin)
        start = text.index("values(", setup)
        end = text.index(");", start)
        table = re.sub(r"-?\d+\.\d+", lambda m: f"{float(m.group(0)) + 0.05:.5f}", text[start:end])
        path.write_text(text[:start] + table + text[end:])
        result = self.run_check()
        self.assertRegex(result.stdout, r"d_in\[0\] setup rise from clk_a \^: model \S+ ns, flat \S+ ns, \+5\d\.\d ps")
        self.assertEqual(result.stdout.count(": model "), 1, result.stdout)
        self.assertRegex(result.stdout, r"(?m)^func  slow    6/8    24    1     \+5\d\.\d .* FAIL$")
        self.assert_fails(result, "d_in[0] setup rise from clk_a ^")

    def test_arc_missing_in_the_model(self):
        self.edit(MODEL, r'(related_pin : "clk_b";\s*timing_type : )hold_rising;', r"\1min_pulse_width;")
        self.assert_fails(self.run_check(), "rst_n hold rise from clk_b ^: missing in the model")

    def test_arc_in_the_model_only(self):
        self.edit(NETLIST, r"\.D\(one\),\s*\.RESET_B\(rst_n\),\s*\.Q\(a0\)", ".D(one), .RESET_B(one), .Q(a0)")
        self.edit(NETLIST, r"\.D\(a0\),\s*\.RESET_B\(rst_n\)", ".D(a0), .RESET_B(one)")
        self.assert_fails(self.run_check(), "rst_n setup rise from clk_b ^: in the model only")

    def test_port_missing_in_the_model(self):
        self.edit(MODEL, r'pin\("spare"\)', 'pin("spares")')
        result = self.run_check()
        self.assert_fails(result, "spare: in the netlist, not in the model")
        self.assertIn("spares: in the model, not in the netlist", result.stdout)

    def test_port_of_the_other_direction(self):
        self.edit(MODEL, r'(pin\("mode"\) \{\s*direction : )input;', r"\1output;")
        self.assert_fails(self.run_check(), "mode: output in the model, input in the netlist")

    def test_sdc_that_fails(self):
        self.edit(SDC, r"# MODE\n", "# MODE\nset_case_analysis 0 [get_ports nowhere]\n")
        self.assert_fails(self.run_check(), "while loading: Warning")
        self.edit(SDC, r"# MODE\n", "# MODE\nno_such_command\n")
        self.assert_fails(self.run_check(), "the flat session of func_slow exited with 1")

    def test_sdc_with_a_driving_cell(self):
        # the models are written without it, so the flat side leaves it out too
        self.edit(SDC, r"# LOADS\n", "# LOADS\nset_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]\n")
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("func slow: the SDC's set_driving_cell left out (1 command)", result.stdout)

    def test_unlinked_cell(self):
        self.edit(NETLIST, r"sg13g2_nand2_1 gate0", "sg13g2_nand2_9 gate0")
        self.assert_fails(self.run_check(), "module sg13g2_nand2_9 not found")

    def test_model_left_out(self):
        shutil.copy(self.folder / MODEL, self.folder / "models_mini_shift_slow.lib")
        self.assert_fails(self.run_check("--every-model-in", str(self.folder)),
                          "models_mini_shift_slow.lib: a model in the views that is not compared")

    def test_no_timer(self):
        self.assert_fails(self.run_check("--sta", str(self.folder / "no_sta")), "no timer")

    def test_model_that_does_not_parse(self):
        self.edit(MODEL, r'pin\("ack"\) \{', 'pin("ack") {{')
        self.assert_fails(self.run_check(), MODEL)


if __name__ == "__main__":
    unittest.main()
