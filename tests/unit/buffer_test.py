#!/usr/bin/env python3

import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from buffer import SLOTS, WORDS, SyncBlockBuffer  # noqa: E402

# COMMAND CODES (as in buffer_tb.sv)
OP_START = 1
OP_WORD = 2
OP_DONE = 3
OP_ABORT = 4
OP_TRACK = 5
OP_WAIT = 6
OP_GAP = 7
OP_READY = 8
OP_STALL = 9
OP_RELEASE = 10
OP_WAITACC = 11
OP_WAITIDLE = 12
OP_POSITION = 13
OP_COUNTERS = 14
OP_SMPRESET = 15
OP_SYSRESET = 16
OP_RATE = 17
OP_END = 18
OP_ENABLE = 19

READY_ALWAYS = 0
READY_MOSTLY = 1
READY_SELDOM = 2

# The reader holds five words (output register and four-entry FIFO) ahead of
# the last accepted one when sb_ready is held low.
READ_AHEAD = 5


class Scenario:
    """Commands for the testbench and the stream that the model expects."""

    def __init__(self, seed):
        self.model = SyncBlockBuffer()
        self.random = random.Random(seed)
        self.commands = []
        self.expected = []
        self.held = None

    def command(self, op, a=0, b=0, c=0):
        self.commands.append(f"{op} {a} {b} {c:08x}")

    def block(self, slot, id_ok=1, words=WORDS, complete=True, position=None):
        data = [self.random.getrandbits(32) for _ in range(words)]
        self.command(OP_START, slot, id_ok)
        for index, value in enumerate(data):
            self.command(OP_WORD, index, 0, value)
        self.command(OP_DONE if complete else OP_ABORT)
        return self.model.block(slot, id_ok, data, complete, position)

    def track_end(self, sys_in_reset=False):
        self.command(OP_TRACK)
        outcome = self.model.track_end(sys_in_reset)
        if outcome == "moved":
            self.held = self.model.read_track()
        return outcome

    def read_all(self):
        """The held track is read to its end."""
        self.expected.extend(self.held)
        self.command(OP_WAITIDLE)
        self.model.acknowledge()
        self.held = None

    def stall(self, words):
        """Hold sb_ready low once this many words of the held track are accepted."""
        self.command(OP_STALL, len(self.expected) + words)
        self.command(OP_WAITACC, len(self.expected) + words)
        self.command(OP_WAIT, 40)
        position = (words + READ_AHEAD) // WORDS
        self.command(OP_POSITION, position)
        self.model.reader_position(position)

    def counters(self):
        m = self.model
        packed = (m.blocks_stored << 24) | (m.overrun_count << 16) | (m.lost_tracks << 8) | m.bad_id_count
        self.command(OP_COUNTERS, m.tracks_read, 0, packed)


def build_scenario(seed):
    s = Scenario(seed)

    # FULL TRACK WITH ERASED SLOTS, READY ALWAYS HIGH
    s.command(OP_READY, READY_ALWAYS)
    s.command(OP_GAP, 2)
    for slot in range(SLOTS):
        if slot in (3, 50, 100, 185):
            continue
        s.command(OP_GAP, 1 if 60 <= slot < 70 else 2)
        if slot == 7:
            s.block(slot, words=12, complete=False)
            continue
        s.block(slot)
        if slot == 10:
            s.block(10, id_ok=0)
        if slot == 11:
            s.block(200, id_ok=1)
        if slot == 20:
            s.block(20)
        if slot == 30:
            s.block(30, words=5, complete=False)
        if slot == 40:
            s.block(40, words=21)
    s.counters()
    assert s.track_end() == "moved"
    s.command(OP_RATE)
    s.read_all()
    s.counters()

    # TRACK END WITH NO WRITE PENDING
    s.command(OP_READY, READY_MOSTLY)
    s.command(OP_WAIT, 50)
    assert s.track_end() == "moved"
    s.read_all()

    # OVERRUN WHILE THE READER IS STALLED AT SLOT 4
    for slot in range(10):
        s.block(slot)
    assert s.track_end() == "moved"
    first = s.held
    s.stall(4 * WORDS)
    for slot in range(10):
        s.block(slot)
    s.block(12, id_ok=0)
    s.counters()
    s.command(OP_RELEASE)
    s.expected.extend(first)
    s.command(OP_WAITIDLE)
    s.model.acknowledge()
    assert s.track_end() == "moved"

    # LOST TRACK WHILE THE READER IS STALLED AT SLOT 100
    second = s.held
    s.stall(100 * WORDS)
    for slot in range(6):
        s.block(slot)
    s.block(120)
    assert s.track_end() == "lost"
    s.counters()
    s.command(OP_RELEASE)
    s.expected.extend(second)
    s.command(OP_WAITIDLE)
    s.model.acknowledge()
    s.counters()

    s.command(OP_READY, READY_SELDOM)
    s.block(2)
    s.block(3)
    assert s.track_end() == "moved"
    s.read_all()
    s.counters()

    # STALL ON THE LAST WORDS OF A TRACK
    # Every slot of the held track has been read, so blocks of the next one are written.
    s.command(OP_READY, READY_ALWAYS)
    for slot in (3, 40, 90, 150):
        s.block(slot)
    assert s.track_end() == "moved"
    first = s.held
    s.command(OP_STALL, len(s.expected) + SLOTS * WORDS - 2)
    s.command(OP_WAITACC, len(s.expected) + SLOTS * WORDS - 2)
    s.command(OP_WAIT, 40)
    s.model.reader_position(SLOTS)
    for slot in range(20):
        s.block(slot)
    s.counters()
    s.command(OP_RELEASE)
    s.expected.extend(first)
    s.command(OP_WAITIDLE)
    s.model.acknowledge()
    assert s.track_end() == "moved"
    s.read_all()
    s.counters()

    # RST_SMP_N ALONE WITH A WORD ON OFFER
    s.command(OP_READY, READY_MOSTLY)
    for slot in range(5):
        s.block(slot)
    assert s.track_end() == "moved"
    stream = s.held
    offered = 2 * WORDS + 5
    s.command(OP_STALL, len(s.expected) + offered)
    s.command(OP_WAITACC, len(s.expected) + offered)
    s.command(OP_WAIT, 20)
    s.command(OP_SMPRESET, 300)
    s.model.smp_reset()
    s.expected.extend(SyncBlockBuffer.cut_by_smp_reset(stream, offered + 1))
    s.held = None
    for slot in (0, 1, 2, 7):
        s.block(slot)
    s.command(OP_RELEASE)
    s.counters()
    assert s.track_end() == "moved"
    s.read_all()
    s.counters()

    # RST_SYS_N ALONE WITH THE READER STALLED AT SLOT 150
    for slot in list(range(10)) + list(range(140, 161)):
        s.block(slot)
    assert s.track_end() == "moved"
    stream = s.held
    accepted = 150 * WORDS + 7
    s.stall(accepted)
    for slot in range(6):
        s.block(slot)
    s.command(OP_SYSRESET, 300)
    s.model.sys_reset()
    s.expected.extend(SyncBlockBuffer.cut_by_sys_reset(stream, accepted))
    s.held = None
    for slot in list(range(6, 11)) + [155]:
        s.block(slot)
    s.counters()
    assert s.track_end() == "moved"
    s.read_all()
    s.counters()

    # HELD TRACK NOT STARTED WHILE READ_ENABLE IS LOW
    s.command(OP_ENABLE, 0)
    for slot in range(4):
        s.block(slot)
    assert s.track_end() == "moved"
    s.command(OP_WAIT, 200)
    s.command(OP_POSITION, 0)
    s.block(0)
    s.block(5)
    s.counters()
    s.command(OP_ENABLE, 1)
    s.read_all()
    assert s.track_end() == "moved"
    s.read_all()
    s.counters()

    # TRACK END WHILE RST_SYS_N IS ASSERTED
    for slot in range(3):
        s.block(slot)
    s.command(OP_SYSRESET, 0, 1)
    s.model.sys_reset()
    s.command(OP_WAIT, 10)
    assert s.track_end(sys_in_reset=True) == "lost"
    s.counters()
    s.command(OP_SYSRESET, 0, 2)
    s.block(1)
    assert s.track_end() == "moved"
    s.read_all()
    s.counters()

    s.command(OP_END, len(s.expected))
    return s


def main():
    parser = argparse.ArgumentParser(description="Sync-block buffer unit test against model/buffer.py")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the design's RTL")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "buffer", help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace", action="store_true", help="write buffer_tb.vcd")
    arguments = parser.parse_args()

    build = arguments.build
    build.mkdir(parents=True, exist_ok=True)
    scenario = build_scenario(arguments.seed)
    (build / "buffer_commands.txt").write_text("\n".join(scenario.commands) + "\n")
    (build / "buffer_expected.hex").write_text("\n".join(word.hex() for word in scenario.expected) + "\n")
    print(f"{len(scenario.commands)} commands, {len(scenario.expected)} expected words")

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    cells = pdk / "sky130_fd_sc_hd" / "verilog"
    sources = [ROOT / "tests" / "unit" / "buffer_tb.sv"]
    sources += [arguments.rtl / f"{name}.sv" for name in (
        "rdc_buffer_write", "rdc_buffer_read", "rdc_sram", "rdc_sync", "rdc_reset_sync", "rdc_clock_gate")]
    sources += [
        pdk / "sky130_sram_macros" / "verilog" / "sky130_sram_2kbyte_1rw1r_32x512_8.v",
        cells / "primitives.v",
        cells / "sky130_fd_sc_hd.v",
    ]
    for source in sources:
        if not source.is_file():
            print(f"BUFFER TEST FAIL: missing {source}")
            return 1

    objects = build / "buffer_tb_obj"
    compile_command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
                       "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=",
                       "--top-module", "buffer_tb", "-Mdir", str(objects), "-j", "8"]
    if arguments.trace:
        compile_command.append("--trace")
    compile_command += [str(source) for source in sources]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:] + result.stderr[-4000:])
        print("BUFFER TEST FAIL: compile error")
        return 1

    run_command = [str(objects / "Vbuffer_tb"),
                   f"+commands={build / 'buffer_commands.txt'}",
                   f"+expected={build / 'buffer_expected.hex'}"]
    if arguments.trace:
        run_command.append("+trace")
    try:
        result = subprocess.run(run_command, capture_output=True, text=True, timeout=1800, cwd=build)
    except subprocess.TimeoutExpired:
        print("BUFFER TEST FAIL: simulation timed out")
        return 1
    output = result.stdout + result.stderr
    (build / "buffer_sim.log").write_text(output)
    lines = output.splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    for line in errors[:20] + [line for line in lines if line.startswith(("rate", "BUFFER"))]:
        print(line)
    if result.returncode != 0 or errors or not any(line.startswith("BUFFER TEST PASS") for line in lines):
        print("BUFFER TEST FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
