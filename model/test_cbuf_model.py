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


def flits(first, last):
    return " ".join(str(data) for data in range(first, last + 1))


class OutputStall(unittest.TestCase):
    def test_capacity_taken_with_output_stalled(self):
        text = f"""
write 0x0010 5                          # RING_LOG2
write 0x0108 3                          # TENANT_QUOTA[2]
write 0x1678 0x202                      # CH_CFG[3][15]: LQUOTA 2, tenant 2
write 0x0000 1
output 3 stalled
send 3 15 {flits(1, 52)}
read 0x167C expect 0x001C2018           # 24 readable, 28 in DRAM
read 0x0128 expect 3
read 0x0004 expect 0x7C
output 3 ready
drain 3 15
expect out 3 15 {flits(1, 52)}
expect mode 3 15 local
read 0x0128 expect 0
read 0x0004 expect 0x80
"""
        self.assertEqual(run(text), [])

    def test_capacity_without_pool_quota(self):
        text = f"""
write 0x1220 0x002                      # CH_CFG[1][4]: LQUOTA 2, tenant 0 with quota 0
write 0x0000 1
output 1 stalled
send 1 4 {flits(1, 24)}
read 0x1224 expect 0x000C200C
output 1 ready
drain 1 4
expect out 1 4 {flits(1, 24)}
expect mode 1 4 local
"""
        self.assertEqual(run(text), [])

    def test_spill_after_read_ahead(self):
        setup = f"""
write 0x0010 5
write 0x0108 3
write 0x1678 0x202
write 0x0000 1
output 3 stalled
send 3 15 {flits(1, 52)}
output 3 ready
drain 3 15 4                            # a local segment comes free
"""
        stalled = setup + f"""
output 3 stalled
send 3 15 53 54 55 56
read 0x167C expect 0x00202014
output 3 ready
drain 3 15
expect out 3 15 {flits(1, 56)}
expect mode 3 15 local
"""
        self.assertEqual(run(stalled), [])

        failures = run(setup + "send 3 15 53\n")
        self.assertEqual(len(failures), 1)
        self.assertIn("flit for channel 3 15 would wait at the input", failures[0])

    def test_spill_on_full_bank(self):
        setup = f"""
write 0x0010 5
write 0x1000 0x040                      # CH_CFG[0][0]: LQUOTA 64
write 0x1008 0x008                      # CH_CFG[0][1]: LQUOTA 8
write 0x1010 0x708                      # CH_CFG[0][2]: LQUOTA 8, tenant 7 with quota 0
write 0x0000 1
send 0 0 {flits(1, 248)}
send 0 1 {flits(1, 8)}
send 0 2 {flits(1, 8)}                  # no local segment free, so nothing waits
read 0x1014 expect 0x00042004
send 0 2 9
read 0x1014 expect 0x00052004
drain 0 0 4
"""
        failures = run(setup + "send 0 2 10\n")
        self.assertEqual(len(failures), 1)
        self.assertIn("flit for channel 0 2 would wait at the input", failures[0])

        text = setup + f"""
output 0 stalled
send 0 2 10
read 0x1014 expect 0x00062004
output 0 ready
drain 0 2
expect mode 0 2 local
send 0 2 11
read 0x1014 expect 0x00000001
drain 0 2
expect out 0 2 {flits(1, 11)}
drain 0 0
drain 0 1
expect out 0 0 {flits(1, 248)}
read 0x0004 expect 0x80
"""
        self.assertEqual(run(text), [])

    def test_drain_while_stalled_is_reported(self):
        failures = run("write 0x0000 1\nsend 0 0 1\noutput 0 stalled\ndrain 0 0\n")
        self.assertEqual(len(failures), 1)
        self.assertIn("output of slice 0 is stalled", failures[0])


class ReturnToBank(unittest.TestCase):
    SETUP = """
write 0x1228 0x301                      # CH_CFG[1][5]: LQUOTA 1, tenant 3
write 0x010C 2                          # TENANT_QUOTA[3]
write 0x0000 1
send 1 5 1 2 3 4 5 6
expect mode 1 5 pool
drain 1 5 4                             # the local segment comes free
"""

    def test_flit_waits_for_pool_part(self):
        failures = run(self.SETUP + "send 1 5 7\n")
        self.assertEqual(len(failures), 1)
        self.assertIn("flit for channel 1 5 would wait at the input", failures[0])

    def test_partial_pool_tail_released(self):
        text = self.SETUP + """
output 1 stalled
send 1 5 7                              # joins the pool tail
output 1 ready
drain 1 5
expect mode 1 5 pool
read 0x012C expect 1
send 1 5 8                              # the tail is released and 8 goes to the bank
expect mode 1 5 local
read 0x012C expect 0
read 0x122C expect 0x00000001
read 0x0004 expect 0x80
drain 1 5
expect out 1 5 1 2 3 4 5 6 7 8
"""
        self.assertEqual(run(text), [])

    def test_partial_pool_tail_kept_while_stalled(self):
        text = self.SETUP + """
drain 1 5
output 1 stalled
send 1 5 7 8
expect mode 1 5 pool
read 0x012C expect 1
read 0x122C expect 0x00001002
output 1 ready
drain 1 5
expect mode 1 5 local
expect out 1 5 1 2 3 4 5 6 7 8
"""
        self.assertEqual(run(text), [])

    def test_steady_producer_leaves_pool(self):
        block = cbuf_model.Block()
        block.write_register(cbuf_model.CH_BASE, 0x110)           # LQUOTA 16, tenant 1
        block.write_register(cbuf_model.TENANT_QUOTA + 4, 24)
        block.write_register(cbuf_model.CTRL, 1)
        block.set_output(0, True)
        for data in range(100):
            block.send(0, 0, data)
            block.settle()
        self.assertEqual(block.channels[0][0].mode, cbuf_model.POOL)
        self.assertEqual(block.read(cbuf_model.TENANT_USED + 4), (cbuf_model.OKAY, 9))

        # one flit in, one out, with the channel never empty
        block.set_output(0, False)
        block.drain(0, 0, 90)
        waits = 0
        for data in range(100, 1100):
            while True:
                try:
                    block.send(0, 0, data)
                    break
                except cbuf_model.CaseError:
                    waits += 1
                    block.dequeue(0, 0)
            block.settle()
            block.dequeue(0, 0)
        self.assertEqual(waits, 10)
        self.assertEqual(block.channels[0][0].mode, cbuf_model.LOCAL)
        self.assertEqual(block.read(cbuf_model.TENANT_USED + 4), (cbuf_model.OKAY, 0))
        block.drain(0, 0)
        self.assertEqual(block.channels[0][0].output, list(range(1100)))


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
