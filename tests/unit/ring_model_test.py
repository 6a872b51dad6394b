import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import ring  # noqa: E402


class FrameTest(unittest.TestCase):

    def test_write_frame_bytes(self):
        self.assertEqual(ring.write_frame("LOOP_GAIN", 0x3C), [(1, 0x51), (1, 0x11), (1, 0x3C)])

    def test_read_frame_bytes(self):
        self.assertEqual(ring.read_frame(0x20, node=0x12), [(1, 0x92), (1, 0x20), (1, 0x00)])

    def test_decode_frames(self):
        ring_bytes = ring.stream(ring.write_frame(0x10, 1), ring.read_frame(0x00), gap=2)
        frames = ring.decode_frames(ring_bytes)
        self.assertEqual([start for start, _ in frames], [0, 5])
        self.assertEqual(frames[1][1], [0x91, 0x00, 0x00])


class NodeTest(unittest.TestCase):

    def run_node(self, ring_bytes, node=None):
        node = node or ring.RingNode()
        node.reset()
        return node, node.run(ring.idle(1) + ring_bytes)[1:]

    def test_forwarding_and_read(self):
        ring_bytes = ring.stream(ring.read_frame("IDENT", placeholder=0x5C), ring.read_frame("IDENT", node=0x12, placeholder=0x5C))
        _, output = self.run_node(ring_bytes)
        self.assertEqual(output[2], (1, 0xA5))
        self.assertEqual(output[4:], ring_bytes[4:])

    def test_read_after_write(self):
        ring_bytes = ring.stream(ring.write_frame("LOOP_GAIN", 0x3C), ring.read_frame("LOOP_GAIN"))
        _, output = self.run_node(ring_bytes)
        self.assertEqual(ring.read_results(output), [(0x11, 0x3C)])

    def test_unstored_bits_read_zero(self):
        ring_bytes = ring.stream(ring.write_frame("SMP_CONTROL", 0xFE), ring.read_frame("SMP_CONTROL"))
        _, output = self.run_node(ring_bytes)
        self.assertEqual(ring.read_results(output), [(0x10, 0x02)])

    def test_short_frames_discarded(self):
        write = ring.write_frame("LOOP_GAIN", 0x3C)
        node, _ = self.run_node(ring.stream(write[:1], write[:2]))
        self.assertEqual(node.outcomes, [])
        self.assertEqual(node.registers.read("LOOP_GAIN"), ring.BY_NAME["LOOP_GAIN"].reset)

    def test_long_frame_acts_on_first_bytes(self):
        frame = ring.write_frame("ADAPT_STEP", 0x11) + [(1, 0x51), (1, 0x12), (1, 0x22)]
        node, output = self.run_node(ring.stream(frame))
        self.assertEqual(node.registers.read("ADAPT_STEP"), 0x11)
        self.assertEqual(output[:6], frame)

    def test_cut_frame_after_reset(self):
        node = ring.RingNode()
        tail = ring.write_frame("LOOP_GAIN", 0x66)
        output = node.run(tail + ring.idle(1) + ring.read_frame("LOOP_GAIN"))
        self.assertEqual(output[:4], ring.idle(4))
        self.assertEqual(ring.read_results(output), [(0x11, ring.BY_NAME["LOOP_GAIN"].reset)])


class RegisterTest(unittest.TestCase):

    def test_reset_values(self):
        registers = ring.RegisterModel()
        expected = {"IDENT": 0xA5, "RING_STATUS": 0, "SMP_CONTROL": 0x03, "SYS_CONTROL": 0x01, "TRACKS_READ": 0}
        for name, value in expected.items():
            self.assertEqual(registers.read(name), value, name)
        self.assertEqual(registers.read(0x14), 0)

    def test_dropped_writes_and_clear(self):
        registers = ring.RegisterModel()
        self.assertEqual(registers.write("LOOP_GAIN", 0x10), "written")
        self.assertEqual(registers.write("LOOP_GAIN", 0x20, queue_busy=True), "dropped_busy")
        self.assertEqual(registers.write("SYS_CONTROL", 0, domain_in_reset=True), "dropped_reset")
        registers.late("sys")
        self.assertEqual(registers.read("LOOP_GAIN"), 0x10)
        self.assertEqual(registers.read("RING_STATUS"), ring.SMP_DROPPED_BUSY | ring.SYS_DROPPED_RESET | ring.SYS_LATE)
        self.assertEqual(registers.write("RING_STATUS", ring.SYS_LATE), "cleared")
        self.assertEqual(registers.read("RING_STATUS"), ring.SMP_DROPPED_BUSY | ring.SYS_DROPPED_RESET)

    def test_read_only_write_ignored(self):
        registers = ring.RegisterModel()
        self.assertEqual(registers.write("IDENT", 0), "ignored")
        self.assertEqual(registers.write("BLOCKS_STORED", 7), "ignored")
        self.assertEqual(registers.write(0x02, 7), "ignored")
        self.assertEqual(registers.read("IDENT"), 0xA5)

    def test_domain_reset(self):
        registers = ring.RegisterModel()
        registers.write("LOOP_GAIN", 0x10)
        registers.write("SYS_CONTROL", 0)
        registers.set_status("BLOCKS_STORED", 9)
        registers.write("LOOP_GAIN", 0x20, queue_busy=True)
        registers.reset("smp")
        self.assertEqual(registers.read("LOOP_GAIN"), ring.BY_NAME["LOOP_GAIN"].reset)
        self.assertEqual(registers.read("BLOCKS_STORED"), 0)
        self.assertEqual(registers.read("SYS_CONTROL"), 0)
        self.assertEqual(registers.read("RING_STATUS"), ring.SMP_DROPPED_BUSY)
        registers.reset("ring")
        self.assertEqual(registers.read("SYS_CONTROL"), 1)
        self.assertEqual(registers.read("RING_STATUS"), 0)

    def test_queue_spacing(self):
        self.assertTrue(ring.queue_may_be_busy(4))
        self.assertFalse(ring.queue_may_be_busy(8))


if __name__ == "__main__":
    unittest.main()
