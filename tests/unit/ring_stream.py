#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import ring  # noqa: E402

STATUS = {
    "SMP_STATUS": 0x05,
    "BLOCKS_STORED": 0x2B,
    "OVERRUN_COUNT": 0x03,
    "LOST_TRACKS": 0x01,
    "BAD_ID_COUNT": 0x0C,
    "TRACKS_READ": 0x17,
    "SYS_STATUS": 0x01,
}

ADDRESSES = [register.address for register in ring.REGISTERS] + [0x02, 0x0F, 0x14, 0x21, 0x35, 0x3A, 0x7F, 0xFF]


def random_frame(generator):
    kind = generator.choice(["write", "write", "read", "read", "other_node", "ignored", "short", "long"])
    address = generator.choice(ADDRESSES)
    data = generator.randrange(256)
    if kind == "write":
        return ring.write_frame(address, data)
    if kind == "read":
        return ring.read_frame(address, placeholder=generator.randrange(256))
    if kind == "other_node":
        node = generator.choice([0x00, 0x10, 0x12, 0x3F])
        command = generator.choice([ring.COMMAND_WRITE, ring.COMMAND_READ])
        return [(1, ring.header(command, node)), (1, address), (1, data)]
    if kind == "ignored":
        command = generator.choice([0b00, 0b11])
        return [(1, ring.header(command)), (1, address), (1, data)]
    if kind == "short":
        frame = generator.choice([ring.write_frame, ring.read_frame])(address, data)
        return frame[:generator.choice([1, 2])]
    frame = generator.choice([ring.write_frame, ring.read_frame])(address, data)
    return frame + [(1, generator.randrange(256)) for _ in range(generator.randint(1, 3))]


def frame_domain(frame):
    if len(frame) < 3 or frame[0][1] != ring.header(ring.COMMAND_WRITE):
        return None
    entry = ring.BY_ADDRESS.get(frame[1][1])
    if entry is None or entry.access != "rw":
        return None
    return entry.domain


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: ring_stream.py OUT_DIR [SEED] [FRAMES]")
    out_dir = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    count = int(sys.argv[3]) if len(sys.argv) > 3 else 400
    generator = random.Random(seed)

    ring_bytes = ring.idle(4)
    last_write = {}
    for _ in range(count):
        frame = random_frame(generator)
        domain = frame_domain(frame)
        if domain in last_write:
            wait = last_write[domain] + ring.MIN_WRITE_SPACING - len(ring_bytes)
            ring_bytes += ring.idle(max(wait, 0))
        if domain is not None:
            last_write[domain] = len(ring_bytes)
        ring_bytes += frame + ring.idle(generator.choice([1, 1, 1, 2, 3, 5]))

    # Expected output, with the status inputs that the stream testbench ties off
    registers = ring.RegisterModel()
    for name, value in STATUS.items():
        registers.set_status(name, value)
    node = ring.RingNode(registers)
    output = node.run(ring_bytes)

    os.makedirs(out_dir, exist_ok=True)
    for name, values in (("stream_in.hex", ring_bytes), ("stream_out.hex", output)):
        with open(os.path.join(out_dir, name), "w") as handle:
            for frame, data in values:
                handle.write(f"{frame << 8 | data:03x}\n")
    reads = len(ring.read_results(output))
    writes = sum(1 for outcome in node.outcomes if outcome[2] == "written")
    print(f"stream of {len(ring_bytes)} cycles, {reads} reads for this node, {writes} register writes")


if __name__ == "__main__":
    main()
