import io
import pathlib
import re
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cbuf_model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = sorted((ROOT / "tests" / "cases").glob("model_*.txt"))
PACKAGE = ROOT / "rtl" / "cbuf_pkg.sv"


def run(text):
    return cbuf_model.run_case(text.splitlines(), out=io.StringIO())


class Cases(unittest.TestCase):
    def test_cases_exist(self):
        self.assertGreaterEqual(len(CASES), 2)

    def test_cases(self):
        for case in CASES:
            with self.subTest(case=case.name):
                self.assertEqual(run(case.read_text()), [])

    def test_wrong_expectation_fails(self):
        text = (CASES[0].parent / "model_pool.txt").read_text()
        wrong = text.replace("expect credits 1 5 14", "expect credits 1 5 15")
        self.assertNotEqual(text, wrong)
        failures = run(wrong)
        self.assertEqual(len(failures), 1)
        self.assertIn("credits of 1 5: expected 15, model gives 14", failures[0])

    def test_flit_while_disabled_is_reported(self):
        failures = run("send 0 0 1\n")
        self.assertEqual(len(failures), 1)
        self.assertIn("CTRL.ENABLE is 0", failures[0])


class Sizes(unittest.TestCase):
    def package_value(self, name):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", PACKAGE.read_text())
        self.assertIsNotNone(match, f"{name} not found in the package")
        return int(match.group(1))

    def test_sizes_match_package(self):
        self.assertEqual(cbuf_model.CHANNELS, self.package_value("CHANNELS"))
        self.assertEqual(cbuf_model.SLICES, self.package_value("SLICES"))
        self.assertEqual(cbuf_model.WORDS, self.package_value("WORDS_PER_SEG"))
        self.assertEqual(cbuf_model.LOCAL_SEGMENTS, self.package_value("LSEGS"))
        self.assertEqual(cbuf_model.POOL_SEGMENTS, self.package_value("PSEGS"))
        self.assertEqual(cbuf_model.TENANTS, self.package_value("TENANTS"))

    def test_channel_window(self):
        block = cbuf_model.Block()
        for slice_number in range(cbuf_model.SLICES):
            base = cbuf_model.CH_BASE + 0x200 * slice_number
            with self.subTest(slice=slice_number):
                self.assertEqual(block.write_register(base + 8 * 15, 0x102), cbuf_model.OKAY)
                self.assertEqual(block.read(base + 8 * 15), (cbuf_model.OKAY, 0x102))
                self.assertEqual(block.read(base + 8 * 15 + 4), (cbuf_model.OKAY, 0))
                self.assertEqual(block.read(base + 8 * 16), (cbuf_model.SLVERR, 0))
                self.assertEqual(block.read(base + 0x1FC), (cbuf_model.SLVERR, 0))
                self.assertEqual(block.write_register(base + 8 * 16, 1), cbuf_model.SLVERR)

    def test_channel_past_the_last_is_reported(self):
        text = "write 0x0000 1\nsend 0 16 1\n"
        failures = run(text)
        self.assertEqual(len(failures), 1)
        self.assertIn("line 2: no channel 16 in slice 0", failures[0])


class Registers(unittest.TestCase):
    def test_write_one_to_clear(self):
        block = cbuf_model.Block()
        block.werr = 1
        block.rerr = 1
        self.assertEqual(block.write_register(cbuf_model.STATUS, 1 << 9), cbuf_model.OKAY)
        self.assertEqual(block.read(cbuf_model.STATUS), (cbuf_model.OKAY, 0x80 | 1 << 8))
        block.write_register(cbuf_model.STATUS, 1 << 8, 0x1)
        self.assertEqual(block.read(cbuf_model.STATUS)[1] >> 8, 1)

    def test_failed_write_changes_nothing(self):
        block = cbuf_model.Block()
        self.assertEqual(block.write_register(0x0001, 1), cbuf_model.SLVERR)
        self.assertEqual(block.read(cbuf_model.CTRL), (cbuf_model.OKAY, 0))
        self.assertEqual(block.read(0x0001), (cbuf_model.SLVERR, 0))


if __name__ == "__main__":
    unittest.main()
