#!/usr/bin/env python3
"""Azores-MV testbench cases."""

import filecmp
import math
import re
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import azores_mv_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"


def rtl_luma_taps():
    """Read the filter size from the top's parameter, so model and RTL agree."""
    text = (ROOT / "rtl" / "azores_mv.sv").read_text()
    match = re.search(r"parameter\s+int\s+LUMA_TAPS\s*=\s*(\d+)", text)
    if match is None:
        raise SystemExit("gen_cases: no LUMA_TAPS parameter in rtl/azores_mv.sv")
    return int(match.group(1))


LUMA_TAPS = rtl_luma_taps()
MASK32 = 0xFFFFFFFF
FLOWS = 12

# Register map
ID = 0x000
STATUS = 0x001
LINE_BEATS = 0x002
HSTEP = 0x003
HOFFSET = 0x004
FLOW_CTRL = 0x010
VINC = 0x020
TILE = 0x040
BG_COLOR = 0x050
BORDER_COLOR = 0x051
ALARM_COLOR = 0x052
OVERLAY = 0x053
FLOW_STATUS = 0x060
LUMA_COEF = 0x100
CHROMA_COEF = 0x140
FRAME_DROP = 0x10
LISTED = ([ID, STATUS, LINE_BEATS, HSTEP, HOFFSET] + list(range(FLOW_CTRL, FLOW_CTRL + FLOWS))
          + list(range(VINC, VINC + FLOWS)) + list(range(TILE, TILE + FLOWS))
          + [BG_COLOR, BORDER_COLOR, ALARM_COLOR, OVERLAY] + list(range(FLOW_STATUS, FLOW_STATUS + FLOWS))
          + list(range(LUMA_COEF, LUMA_COEF + 64)) + list(range(CHROMA_COEF, CHROMA_COEF + 32)))

# Script opcodes, as the testbench decodes them
OP_END = 0
OP_NOTE = 1
OP_WRITE = 2
OP_READ = 3
OP_SEND = 4
OP_WAIT_SENT = 5
OP_WAIT_CYCLES = 6
OP_WAIT_FRAMES = 7
OP_WAIT_SHOWN = 8
OP_CHECK_MOSAIC = 9
OP_RESET_CORE = 10
OP_RESET_REG = 11
OP_OUT_READY = 12
OP_WATCHDOG = 13
OP_MEASURE = 14
OP_SCAN_MODE = 15
OP_TEST_RESET = 16
OP_RESET_ACKED = 17
OP_ACK_SWEEP = 18
OP_REG_SWEEP = 19

# Burst list entries
ENTRY_BURST = 0
ENTRY_MARK = 1
ENTRY_END = 2

# Testbench limits
MAX_OPS = 8192
MAX_ENTRIES = 16384
MAX_TILES = 64
MAX_CANDIDATES = 63
MAX_MOSAICS = 2

FRAME_CYCLES = 31104
LINE_CYCLES = 96
REG_SWEEP_LIMIT = 384


# Beat contents, shared with the testbench

def mix(value):
    x = value & MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def beat_data(seed, pattern, beat):
    if pattern == 1:
        value = seed & 0x3FF
        return value | value << 10 | value << 20 | value << 30
    low = mix(seed + 2 * beat)
    high = mix(seed + 2 * beat + 1)
    return (high & 0xFF) << 32 | low


# Coefficient sets

def lanczos_luma(taps=LUMA_TAPS):
    """Lanczos-3 phases for the luma taps, each summing to 256."""
    d = (taps - 1) // 2
    phases = []
    for ph in range(8):
        fraction = ph / 8
        weights = []
        for k in range(taps):
            x = k - d - fraction
            if x == 0:
                weights.append(1.0)
            else:
                weights.append(3 * math.sin(math.pi * x) * math.sin(math.pi * x / 3) / (math.pi * x) ** 2)
        total = sum(weights)
        values = [round(256 * w / total) for w in weights]
        values[d] += 256 - sum(values)
        phases.append(values)
    return phases


def sharp_chroma():
    """Three chroma taps with a small negative side lobe, each phase summing to 256."""
    phases = []
    for ph in range(8):
        side = -((ph * (8 - ph)) // 2)
        phases.append([side, 256 - 32 * ph - side, 32 * ph])
    return phases


class Case:
    """Stimulus, script and expected tiles of one testbench run."""

    def __init__(self, name, number, watchdog):
        self.name = name
        self.number = number
        self.model = model.Model(luma_taps=LUMA_TAPS)
        self.ops = []
        self.entries = []
        self.segment = []
        self.epoch = 0
        self.known = [0] * FLOWS
        self.candidates = []
        self.mosaics = []
        self.lines = 0
        self.undone = {}
        self.sealed = False
        self.op(OP_WATCHDOG, 0, watchdog)

    # Script

    def op(self, code, a=0, b=0, c=0, d=0):
        if self.sealed and code != OP_END:
            raise ValueError(f"{self.name}: nothing may follow a sweep, whose outcome depends on the timing")
        self.ops.append(code << 120 | (a & 0xFFFFFF) << 96 | (b & MASK32) << 64 | (c & MASK32) << 32 | (d & MASK32))

    def note(self, text):
        print(f"  {self.name}: {text}")
        chunks = [text[i:i + 12] for i in range(0, len(text), 12)]
        for index, chunk in enumerate(chunks):
            raw = chunk.encode("ascii").ljust(12, b"\0")
            words = [int.from_bytes(raw[i:i + 4], "big") for i in range(0, 12, 4)]
            self.op(OP_NOTE, 1 if index < len(chunks) - 1 else 0, *words)

    def write(self, addr, value):
        self.model.write(addr, value)
        self.undone.pop(addr, None)
        self.op(OP_WRITE, addr, value)

    def read(self, addr, mask=MASK32, extra=0, alternative=None, shown_parity=False, undone=False):
        """Read and compare; with undone, the alternative is what a core reset left of an access that it met."""
        expected = self.model.read(addr) | extra
        if alternative is None and addr in self.undone:
            alternative, undone = self.undone[addr]
        flag = 0 if alternative is None else 1 << 16
        flag |= (1 << 17) if shown_parity else 0
        flag |= (1 << 18) if undone else 0
        self.op(OP_READ, addr | flag, expected, mask, alternative or 0)

    def wait_cycles(self, cycles):
        self.op(OP_WAIT_CYCLES, cycles)

    def wait_frames(self, frames):
        self.op(OP_WAIT_FRAMES, frames)

    def wait_shown(self, flows, handovers=1, limit=0):
        mask = sum(1 << f for f in flows)
        self.op(OP_WAIT_SHOWN, mask, handovers, limit)

    def out_ready(self, mode, cycles=0, duty=256, seed=1):
        self.op(OP_OUT_READY, mode, cycles, duty, seed)

    def measure(self):
        self.op(OP_MEASURE, 1)

    # Input link

    def line(self, flow, sof=False, field=0, beats=16, eol=True, gap=0, ragged=False, flat=None):
        if flat is None:
            seed = mix(self.number << 20 | self.lines)
            pattern = 0
        else:
            seed = flat
            pattern = 1
        self.lines += 1
        self.segment.append(dict(flow=flow, sof=int(sof), field=field, beats=beats, eol=int(eol),
                                 gap=gap, ragged=int(ragged), pattern=pattern, seed=seed))

    def close_segment(self):
        segment = self.segment
        self.segment = []
        self.entries.extend(segment)
        self.entries.append(dict(kind=ENTRY_MARK))
        return segment

    def feed(self, segment):
        pending = None
        for entry in segment:
            beats = [beat_data(entry["seed"], entry["pattern"], b) for b in range(entry["beats"])]
            if pending is None:
                pending = [entry["flow"], entry["sof"], entry["field"], beats]
            else:
                pending[3].extend(beats)
            if entry["eol"]:
                self.model.burst(*pending)
                pending = None
                self.collect()
        if pending is not None:
            raise ValueError("a segment ends inside a burst")

    def collect(self):
        for f in range(FLOWS):
            tiles = self.model.tiles[f]
            while self.known[f] < len(tiles):
                self.candidates.append((f, self.epoch, tiles[self.known[f]].words))
                self.known[f] += 1

    def send(self, wait=False):
        self.feed(self.close_segment())
        self.op(OP_SEND)
        if wait:
            self.op(OP_WAIT_SENT)

    def settle(self, cycles=400):
        self.op(OP_WAIT_SENT)
        self.wait_cycles(cycles)

    # Resets

    def reset_core(self, phase_in, phase_out=6, hold=12, after=None, beat=2, inflight=None, delay=3, post=(),
                   before_ack=None, busy=False, during=False):
        """Core reset; with after, in the burst after that many bursts of the pending segment.

        With before_ack, the reset meets the access in flight that many clk_reg cycles before its acknowledge.
        With during, the access is raised delay clk_reg cycles after the reset falls, and is made after it ends.
        With busy, both links must be transferring when the reset falls.
        """
        flags = phase_in | phase_out << 4
        if inflight is not None:
            flags |= 1 << 8
        if before_ack is not None:
            flags |= 1 << 10
            delay = before_ack
        if busy:
            flags |= 1 << 11
        if during:
            flags |= 1 << 12
        if after is not None:
            segment = self.close_segment()
            if after >= len(segment) or any(not entry["eol"] for entry in segment[:after + 1]):
                raise ValueError("the reset must meet a whole burst")
            self.feed(segment[:after])
            self.op(OP_SEND)
            flags |= 1 << 9
        self.op(OP_RESET_CORE, flags, after or 0, beat << 16 | hold, delay)

        # The access in flight was made before the reset, which undid a write, or is made again after it
        before = self.model.read(inflight[1]) if inflight is not None else None
        self.model.core_reset()
        self.epoch += 1
        self.undone = {}
        if inflight is not None and during:
            kind, addr, value = inflight
            if kind == "write":
                self.write(addr, value)
            else:
                self.read(addr)
        elif inflight is not None:
            kind, addr, value = inflight
            if kind == "write":
                default = self.model.read(addr)
                self.write(addr, value)
                if self.model.read(addr) != default:
                    self.undone[addr] = (default, True)
            else:
                self.read(addr, alternative=before, undone=True)

        # The testbench starts the next segment at once
        if after is not None:
            for args in post:
                self.line(**args)
            segment = self.close_segment()
            if any(entry["sof"] for entry in segment):
                raise ValueError("the lines that meet the reset release must not start a frame")
            self.feed(segment)

    def reset_reg(self, phase, hold=3, inflight=None, delay=2, before_ack=None):
        """Register-domain reset, delay clk_reg cycles after the request, or before_ack cycles before its acknowledge.

        An abandoned write lands once the block has seen its request.
        The testbench keeps reg_req low until the reset has ended and raises the next access in the first
        clk_reg cycle after that, so an access must follow, and it must not be a flow status read or a write
        to a frame setting, which wait for the middle of a frame.
        """
        flags = phase
        if inflight is not None:
            flags |= 1 << 8
        if before_ack is not None:
            flags |= 1 << 10
            delay = before_ack
        self.op(OP_RESET_REG, flags, 0, hold, delay)
        if inflight is not None:
            kind, addr, value = inflight
            if kind == "read":
                self.op(OP_READ, addr, 0, 0, 0)
            else:
                self.write(addr, value)

    def reset_acknowledged(self, kind, addr, value=0, phase_in=5, phase_out=6, hold=6, linger=4, early=False):
        """Core reset while reg_req still holds an acknowledged access, which is not made again.

        With early, reg_req falls during the reset, linger clk_core cycles before its release.
        """
        flags = phase_in | phase_out << 4 | int(early) << 8
        self.op(OP_RESET_ACKED, flags, 0, hold, linger)
        if kind == "write":
            self.model.write(addr, value)
            self.op(OP_WRITE, addr, value)
        else:
            self.op(OP_READ, addr, self.model.read(addr), MASK32)
        self.model.core_reset()
        self.epoch += 1
        self.undone = {}

    # Sweeps

    def readable_bits(self, addr):
        """Bits of a register that read back exactly as written."""
        kept = self.model.registers[addr]
        bits = 0
        for bit in range(32):
            self.model.write(addr, 1 << bit)
            if self.model.read(addr) == 1 << bit:
                bits |= 1 << bit
        self.model.write(addr, kept)
        return bits

    def sweep_core_reset(self, write, read, per_cycle=64, width_ps=1000):
        """Short core resets stepped across the acknowledge of a write and of a read, in turn.

        write and read are (address, value). The testbench starts five clk_reg cycles before the acknowledge of a
        plain write and steps by 1/per_cycle of a clk_reg cycle until a reset comes after reg_ack has fallen.
        The number of resets depends on the timing, so the sweep ends the case.
        """
        self.model.core_reset()
        entries = []
        for code, (addr, value) in ((OP_WRITE, write), (OP_READ, read)):
            default = self.model.read(addr)
            if addr not in self.model.registers or frame_setting(addr):
                raise ValueError(f"{self.name}: 0x{addr:03x} is no plain register")
            if value == default or value & ~self.readable_bits(addr):
                raise ValueError(f"{self.name}: 0x{value:x} must differ from the default of 0x{addr:03x} and read back as written")
            entries.append((code, addr, value, default))
        self.op(OP_ACK_SWEEP, 0, 0, per_cycle, width_ps)
        code, addr, value, default = entries[0]
        self.op(code, addr, value, default)
        code, addr, value, default = entries[1]
        self.op(code, addr, value, MASK32, default)
        self.sealed = True

    def sweep_register_reset(self, targets, seed, limit=REG_SWEEP_LIMIT):
        """Register resets at every sixteenth of a clk_reg cycle over a write, until one comes after reg_ack has fallen.

        Each step abandons a write of a fresh value to the next target, and then reads the target and its two
        neighbours. Which writes land depends on the timing, so the sweep ends the case.
        """
        neighbours = {addr + side for addr in targets for side in (-1, 1)}
        if not 1 <= len(targets) <= 8 or neighbours & set(targets):
            raise ValueError(f"{self.name}: one to eight targets, none beside another")
        for addr in neighbours | set(targets):
            if addr == STATUS or FLOW_STATUS <= addr < FLOW_STATUS + FLOWS:
                raise ValueError(f"{self.name}: 0x{addr:03x} cannot be read at once after a register reset")
        self.op(OP_REG_SWEEP, len(targets), seed, limit)
        for addr in targets:
            self.op(OP_READ, addr - 1, self.model.read(addr - 1), MASK32)
            self.op(OP_READ, addr, self.model.read(addr), MASK32, self.readable_bits(addr))
            self.op(OP_READ, addr + 1, self.model.read(addr + 1), MASK32)
        self.sealed = True

    # Test mode

    def scan_mode(self, level):
        self.op(OP_SCAN_MODE, level)

    def reset_in_test_mode(self, core=True, reg=True, phase=5, hold=40, inflight=None, delay=2):
        """Pulse the reset ports with scan_mode high, where they change nothing.

        The access in flight finishes while the ports are low, against the registers as they are.
        """
        flags = phase | int(core) << 9 | int(reg) << 10
        if inflight is not None:
            flags |= 1 << 8
        self.op(OP_TEST_RESET, flags, 0, hold, delay)
        if inflight is not None:
            kind, addr, value = inflight
            if kind == "write":
                self.write(addr, value)
            else:
                self.read(addr)

    # Expected mosaic

    def tile_of(self, flow, index=0):
        return self.model.tiles[flow][index].words

    def check_mosaic(self, shown):
        for flow, words in shown.items():
            self.model.show(flow, words)
        self.mosaics.append(self.model.mosaic())
        self.op(OP_CHECK_MOSAIC, len(self.mosaics) - 1)

    # Output files

    def save(self):
        self.op(OP_END)
        self.entries.append(dict(kind=ENTRY_END))
        if len(self.ops) > MAX_OPS or len(self.entries) > MAX_ENTRIES:
            raise ValueError(f"{self.name}: {len(self.ops)} ops and {len(self.entries)} entries exceed the testbench")
        if len(self.candidates) > MAX_TILES or len(self.mosaics) > MAX_MOSAICS:
            raise ValueError(f"{self.name}: {len(self.candidates)} tiles and {len(self.mosaics)} mosaics exceed the testbench")
        for f in range(FLOWS):
            if self.known[f] > MAX_CANDIDATES:
                raise ValueError(f"{self.name}: flow {f} has too many candidate tiles")

        # Follow every register reset with an access that is raised at once
        for index, word in enumerate(self.ops):
            if word >> 120 != OP_RESET_REG:
                continue
            after = index + (2 if word >> 104 & 1 else 1)
            code = self.ops[after] >> 120
            addr = self.ops[after] >> 96 & 0x3FF
            setting = TILE <= addr < TILE + FLOWS or BG_COLOR <= addr <= OVERLAY
            waits = (code == OP_WRITE and setting) or FLOW_STATUS <= addr < FLOW_STATUS + FLOWS
            if code not in (OP_READ, OP_WRITE) or waits:
                raise ValueError(f"{self.name}: op {after} after a register reset is not an access raised at once")

        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.glob("*.hex"):
            old.unlink()
        header = f"// Generated by tests/gen_cases.py, case {self.name}. Do not edit.\n"

        with open(folder / "ops.hex", "w") as out:
            out.write(header)
            out.writelines(f"{word:032x}\n" for word in self.ops)

        with open(folder / "bursts.hex", "w") as out:
            out.write(header)
            for entry in self.entries:
                out.write(f"{encode_entry(entry):024x}\n")

        with open(folder / "candidates.hex", "w") as out:
            out.write(header)
            for index, (flow, epoch, _) in enumerate(self.candidates):
                out.write(f"{flow << 28 | epoch << 16 | index:08x}\n")
            out.write("ffffffff\n")

        with open(folder / "tiles.hex", "w") as out:
            out.write(header)
            for _, _, words in self.candidates:
                out.writelines(f"{word:016x}\n" for word in words)

        if self.mosaics:
            with open(folder / "mosaic.hex", "w") as out:
                out.write(header)
                for frame in self.mosaics:
                    out.writelines(f"{word:08x}\n" for word in frame)

        counts = [self.known[f] for f in range(FLOWS)]
        print(f"  {self.name}: {len(self.ops)} ops, {len(self.entries)} entries, {len(self.candidates)} tiles "
              f"(per flow {counts}), {len(self.mosaics)} mosaics")


def frame_setting(addr):
    return TILE <= addr < TILE + FLOWS or BG_COLOR <= addr <= OVERLAY or FLOW_STATUS <= addr < FLOW_STATUS + FLOWS


def encode_entry(entry):
    kind = entry.get("kind", ENTRY_BURST)
    if kind != ENTRY_BURST:
        return kind << 92
    return (kind << 92 | entry["flow"] << 88 | entry["sof"] << 87 | entry["field"] << 86 | entry["eol"] << 85
            | entry["ragged"] << 84 | entry["pattern"] << 80 | entry["gap"] << 64 | entry["beats"] << 32 | entry["seed"])


# Settings

def scale(case, line_beats, hstep, hoffset):
    case.write(LINE_BEATS, line_beats)
    case.write(HSTEP, hstep)
    case.write(HOFFSET, hoffset)


def vinc(case, flows, luma, chroma):
    for f in flows:
        case.write(VINC + f, chroma << 16 | luma)


def coefficients(case, luma, chroma):
    for ph in range(8):
        for k, value in enumerate(luma[ph]):
            case.write(LUMA_COEF + 8 * ph + k, value & 0x3FF)
        for k, value in enumerate(chroma[ph]):
            case.write(CHROMA_COEF + 4 * ph + k, value & 0x3FF)


def place(case, flows):
    for p, setting in enumerate(flows):
        if setting is not None:
            case.write(TILE + p, setting)


def eulerian_order(flows):
    """Flow order in which every ordered pair, a flow with itself included, follows once."""
    remaining = {f: list(reversed(flows)) for f in flows}
    stack = [flows[0]]
    order = []
    while stack:
        f = stack[-1]
        if remaining[f]:
            stack.append(remaining[f].pop())
        else:
            order.append(stack.pop())
    return order[::-1]


# Runs

def workload():
    case = Case("workload", 1, 250000)
    flows = range(FLOWS)
    case.note("settings for full-rate lines")
    scale(case, 96, 0x200, 0x0C0)
    coefficients(case, lanczos_luma(), sharp_chroma())
    vinc(case, range(0, 4), 0xC0, 0x60)
    vinc(case, range(4, 8), 0xE0, 0x70)
    vinc(case, range(8, 12), 0x100, 0x80)
    for f in flows:
        case.write(FLOW_CTRL + f, 0x5 if f < 6 else 0x7)

    # Interleave the twelve flows in a new order every round. Every flow uses both fields, so the change to
    # field 1 after 72 rounds starts a new frame.
    case.note("twelve flows interleaved at full rate")
    case.measure()
    rounds = 112
    for r in range(rounds):
        for k in range(FLOWS):
            f = (5 * r + 7 * k) % FLOWS
            case.line(f, sof=r == 0, field=int(r >= 72), beats=96)
    case.send()
    case.wait_shown(flows)
    case.note("every flow shown")
    case.read(STATUS, mask=0x0F)
    return case


def core_reset():
    case = Case("core_reset", 2, 200000)
    flows = range(4)

    def settings():
        scale(case, 32, 0x0AB, 0x050)
        vinc(case, flows, 0x100, 0x100)

    def frame():
        for r in range(54):
            for f in flows:
                case.line(f, sof=r == 0, beats=32)

    harmless = [dict(flow=5, beats=6), dict(flow=6, beats=4)]

    case.note("first frames of flows 0 to 3")
    settings()
    frame()
    case.send()
    case.wait_shown(flows)
    case.read(FLOW_STATUS, mask=0x1, extra=1)

    # Reset three clk_reg cycles before a write is acknowledged
    case.note("reset 1 with a write in flight")
    case.write(LINE_BEATS, 32)
    frame()
    case.reset_core(3, phase_out=6, hold=12, after=60, beat=3, inflight=("write", HOFFSET, 0x0A0),
                    before_ack=3, post=harmless)
    case.read(HOFFSET)
    case.read(LINE_BEATS)
    case.read(FLOW_STATUS + 2)

    # Reset mid-cycle, just after a read is raised
    case.note("reset 2 with a read in flight")
    case.write(LINE_BEATS, 32)
    case.write(HSTEP, 0x0AB)
    for r in range(6):
        for f in flows:
            case.line(f, sof=r == 0, beats=32)
    case.reset_core(8, phase_out=3, hold=20, after=9, beat=5, inflight=("read", LINE_BEATS, 0), delay=2,
                    post=harmless)

    # Reset shorter than a cycle
    case.note("reset 3 within one cycle")
    case.write(LINE_BEATS, 32)
    for r in range(4):
        for f in flows:
            case.line(f, sof=r == 0, beats=32)
    case.reset_core(4, phase_out=8, hold=0, after=6, beat=10, post=harmless)
    case.read(LINE_BEATS)

    # Reset late in the cycle, then an access in its first cycle
    case.note("reset 4 late in the cycle")
    case.write(VINC + 1, 0x00200040)
    for r in range(4):
        for f in flows:
            case.line(f, sof=r == 0, beats=32)
    case.reset_core(15, phase_out=9, hold=7, after=5, beat=20, post=harmless)
    case.read(VINC + 1)
    case.read(STATUS)
    for f in flows:
        case.read(FLOW_STATUS + f)

    # Resets that meet an acknowledged access, lowering reg_req after the reset or during it
    case.note("resets with reg_ack high and reg_req still high")
    case.op(OP_WAIT_SENT)
    case.write(HSTEP, 0x0C4)
    case.reset_acknowledged("write", VINC + 2, 0x00400080, phase_in=5, phase_out=9, hold=6, linger=6)
    case.read(VINC + 2)
    case.read(HSTEP)
    case.write(LINE_BEATS, 0x055)
    case.reset_acknowledged("read", LINE_BEATS, phase_in=11, phase_out=3, hold=0, linger=1)
    case.read(LINE_BEATS)
    case.reset_acknowledged("write", HOFFSET, 0x123, phase_in=0, phase_out=14, hold=3, linger=0)
    case.read(HOFFSET)
    case.write(LUMA_COEF + 9, 0x3F0)
    case.reset_acknowledged("read", LUMA_COEF + 9, phase_in=7, hold=40, linger=10, early=True)
    case.read(LUMA_COEF + 9)
    case.reset_acknowledged("write", VINC + 3, 0x00110022, phase_in=13, hold=40, linger=10, early=True)
    case.read(VINC + 3)

    # Resets before an acknowledge, with no traffic. The register then holds the default or the written value.
    case.note("resets before an acknowledge")
    for before, phase, (kind, addr, value) in ((3, 3, ("write", VINC + 6, 0x00330066)),
                                              (3, 9, ("write", HSTEP, 0x0FE)),
                                              (4, 14, ("write", LUMA_COEF + 2, 0x2A5)),
                                              (6, 1, ("write", CHROMA_COEF + 9, 0x1C3)),
                                              (3, 12, ("read", HOFFSET, 0)),
                                              (5, 6, ("read", VINC + 6, 0))):
        if kind == "read":
            case.write(addr, 0x0AA)
        else:
            case.write(LINE_BEATS, 0x0AA)
        case.reset_core(phase, phase_out=(phase + 5) % 16, hold=4, inflight=(kind, addr, value), before_ack=before)
        case.read(addr)

    # Accesses raised during a reset wait for its end
    case.note("accesses raised during a reset")
    case.write(VINC + 7, 0x00440088)
    case.reset_core(10, phase_out=2, hold=40, inflight=("read", VINC + 7, 0), delay=1, during=True)
    case.reset_core(4, phase_out=11, hold=40, inflight=("write", VINC + 7, 0x00550099), delay=3, during=True)
    case.read(VINC + 7)

    # Both links busy at every sixteenth of a cycle, with pulses shorter than a cycle among them
    case.note("resets in mid-traffic at each phase")
    for phase in range(16):
        if phase % 4 == 1:
            hold, phase_out = 0, min(5, 15 - phase)
        elif phase % 4 == 3:
            hold, phase_out = 0, 15
        else:
            hold, phase_out = 1 + phase % 5, (5 * phase + 3) % 16
        case.op(OP_WAIT_SENT)
        case.wait_cycles(150)
        case.line(phase % 4, sof=True, beats=360)
        case.reset_core(phase, phase_out=phase_out, hold=hold, after=0, beat=20 + 7 * phase, post=harmless, busy=True)
    case.read(STATUS)

    # Background until the first tile of each flow
    case.note("new frames after the reset")
    settings()
    case.write(HOFFSET, 0x0A0)
    frame()
    case.send()
    case.wait_shown(flows)
    case.note("every flow shown again")
    for f in range(FLOWS):
        case.read(FLOW_STATUS + f, mask=0x1, extra=1 if f in flows else 0)

    # A pulse shorter than a cycle still resets everything
    case.note("reset pulse within one cycle")
    case.write(VINC + 1, 0x00200040)
    case.write(TILE + 5, 0x31)
    case.reset_core(6, phase_out=7, hold=0)
    for f in range(FLOWS):
        case.read(FLOW_STATUS + f)
    case.read(VINC + 1)
    case.read(TILE + 5)
    case.read(HOFFSET)
    case.wait_frames(1)

    # Short resets stepped across the acknowledge, after which an acknowledged access is never made again
    case.note("core reset pulses across the acknowledge")
    case.sweep_core_reset(write=(VINC + 5, 0x00660033), read=(LUMA_COEF + 11, 0x0C5))
    return case


def register_reset():
    case = Case("register_reset", 3, 150000)
    flows = range(4, 8)
    case.note("flows 4 to 7 at positions 0 to 3")
    scale(case, 20, 0x06B, 0x000)
    vinc(case, flows, 0x100, 0x80)
    case.write(FLOW_CTRL + 6, 0x3)
    case.write(FLOW_CTRL + 7, 0x7)
    place(case, [4, 5, 6, 7])
    for r in range(108):
        for f in flows:
            if f == 6 or r < 54:
                case.line(f, sof=r == 0, field=r & 1 if f == 6 else 0, beats=20, gap=3 * (r % 3), ragged=f == 5)
    case.send()

    case.note("register reset with a read in flight")
    case.wait_cycles(3000)
    case.reset_reg(5, hold=3, inflight=("read", LINE_BEATS, 0), delay=2)
    case.read(HSTEP)

    case.note("register reset with a write in flight")
    case.wait_cycles(1000)
    case.reset_reg(11, hold=2, inflight=("write", VINC + 11, 0x00420042), delay=4)
    case.read(HOFFSET)
    case.read(VINC + 11)

    case.note("register reset with no access")
    case.wait_cycles(1000)
    case.reset_reg(2, hold=4)
    case.write(VINC + 10, 0x00300050)
    case.read(VINC + 10)

    # Meet the read at each cycle before its acknowledge
    for before in (5, 4, 3, 2, 1):
        case.note(f"register reset {before} cycles before the acknowledge")
        case.wait_cycles(600)
        case.read(HOFFSET)
        case.reset_reg(6, hold=1, inflight=("read", LINE_BEATS, 0), before_ack=before)
        case.read(TILE + 2)

    # Reset pulses in test mode change no register and no video state
    case.note("reset ports in test mode")
    case.scan_mode(1)
    case.write(ALARM_COLOR, 0x3C5A78)
    case.reset_in_test_mode(core=True, reg=False, phase=3, inflight=("write", VINC + 11, 0x00330044))
    case.reset_in_test_mode(core=False, reg=True, phase=9, inflight=("read", VINC + 11, 0))
    case.reset_in_test_mode(core=True, reg=True, phase=13, hold=60, inflight=("read", ALARM_COLOR, 0))
    case.reset_in_test_mode(core=True, reg=True, phase=1, hold=8)
    for addr in (LINE_BEATS, HSTEP, FLOW_CTRL + 6, FLOW_CTRL + 7, VINC + 4, TILE + 3, VINC + 11, ALARM_COLOR):
        case.read(addr)
    case.scan_mode(0)

    case.note("video after the register resets")
    case.settle()
    case.wait_shown(flows)
    case.read(STATUS)

    # Sweep the reset over a write from the rise of its request until after its acknowledge has fallen
    case.note("register resets swept over a write")
    targets = [VINC + 1, HSTEP, LUMA_COEF + 10, BG_COLOR, CHROMA_COEF + 5, VINC + 9, ALARM_COLOR, FLOW_CTRL + 10]
    case.sweep_register_reset(targets, seed=0x5A00)
    return case


def sram_pairs():
    case = Case("sram_pairs", 4, 200000)
    flows = list(range(FLOWS))
    case.note("sharpening filter, every flow")
    scale(case, 16, 0x0A3, 0x0E0)
    coefficients(case, lanczos_luma(), sharp_chroma())
    vinc(case, flows, 0x100, 0x80)

    # Every ordered pair of flows back to back, then the rest of each frame
    order = eulerian_order(flows)
    counts = {f: 0 for f in flows}
    for f in order:
        case.line(f, sof=counts[f] == 0, beats=16)
        counts[f] += 1
    rest = []
    for f in flows:
        rest.extend([f] * (54 - counts[f]))
    step = 0
    while rest:
        f = rest.pop((step * 7) % len(rest))
        case.line(f, sof=counts[f] == 0, beats=16)
        counts[f] += 1
        step += 1

    # Hold the output back so that the frame start follows the last tile
    lines = sum(counts.values())
    shift = lines * (LINE_CYCLES + 4) + 4000 - 2 * FRAME_CYCLES
    case.note(f"{len(order)} lines in pair order, {lines} in all")
    if shift > 0:
        case.out_ready(1, shift)
    case.send()
    case.wait_shown(flows)
    case.read(STATUS)
    return case


def malformed():
    case = Case("malformed", 5, 100000)
    case.note("bad flow IDs")
    scale(case, 24, 0x080, 0x020)
    vinc(case, range(4), 0x100, 0x100)
    case.write(FLOW_CTRL + 2, 0x3)
    case.write(FLOW_CTRL + 3, 0x4)
    for flow in (12, 13, 14, 15):
        case.line(flow, sof=True, beats=24)
        case.line(flow, beats=5)
    case.send()
    case.settle()
    case.read(STATUS)
    case.write(STATUS, 0x1)
    case.read(STATUS)

    case.note("lines before in_sof")
    for r in range(3):
        case.line(0, beats=24)
        case.line(1, beats=30)
    case.send()
    case.settle()
    case.read(STATUS)

    case.note("long, short and joined lines")
    case.line(0, sof=True, beats=24)
    case.line(0, beats=40)
    case.line(0, beats=7)
    case.send()
    case.settle()
    case.read(STATUS)
    case.write(STATUS, 0x6)
    case.read(STATUS)
    case.line(0, beats=10, eol=False)
    case.line(9, sof=True, beats=14)
    case.line(0, beats=24, eol=False)
    case.line(11, sof=True, field=1, beats=24)
    case.send()
    case.settle()
    case.read(STATUS)
    case.write(STATUS, 0x1F)

    case.note("repeated in_sof")
    for r in range(10):
        case.line(1, sof=r == 0, beats=24)
    case.send()
    case.settle()
    case.read(STATUS)

    case.note("LINE_BEATS of 0")
    case.write(LINE_BEATS, 0)
    case.line(0, beats=1)
    case.line(0, beats=3)
    case.send()
    case.settle()
    case.read(STATUS)
    case.write(STATUS, 0x1F)
    case.write(LINE_BEATS, 24)

    # The one-beat line arrives while the outputs of the full line are still issued
    case.note("one-beat line behind a full line")
    case.line(0, beats=24)
    case.line(0, beats=1)
    case.send()
    case.settle()
    case.read(STATUS)
    case.write(STATUS, 0x1F)

    case.note("field selection and a disabled flow")
    for r in range(54):
        case.line(3, sof=r == 0, beats=24)
    case.send()
    case.settle()
    case.write(FLOW_CTRL + 3, 0x5)
    case.write(STATUS, 0x1F)
    for r in range(108):
        case.line(2, sof=r == 0, field=r & 1, beats=24)
        if r < 54:
            case.line(1, sof=r == 0, beats=24)
            case.line(3, sof=r == 0, field=1, beats=24)
        if r < 50:
            case.line(0, beats=24)
    case.send()
    case.settle()
    case.read(STATUS)
    case.wait_shown(range(4))
    for f in range(4):
        case.read(FLOW_STATUS + f, mask=0x1, extra=1)
    return case


def backpressure():
    case = Case("backpressure", 6, 150000)
    flows = range(8, 12)
    case.note("flows 8 to 11 at positions 0 to 3")
    scale(case, 16, 0x055, 0x010)
    vinc(case, flows, 0x100, 0x100)
    place(case, [8, 9, 10, 11])

    case.note("random back-pressure and long stalls")
    for r in range(54):
        for f in flows:
            if r < 53 or f != 11:
                case.line(f, sof=r == 0, beats=16, ragged=f == 10)
    case.send()
    case.out_ready(2, 8000, 128, 0x1234)
    case.wait_cycles(8000)
    case.out_ready(1, 5000)
    case.wait_cycles(5000)
    case.out_ready(2, 8000, 200, 0x4321)
    case.wait_cycles(8000)
    case.out_ready(1, 2500)
    case.wait_cycles(2500)
    case.out_ready(2, 4000, 64, 0x5555)
    case.wait_cycles(4000)

    # At a step of 4.0 the last output of the tile leaves the filter alone, with the input idle behind it
    case.note("last line of flow 11 at a step of 4.0")
    case.settle(0)
    scale(case, 192, 0x400, 0x000)
    case.line(11, beats=192)
    case.send()
    case.note("output open, waiting for the tiles")
    case.wait_shown(flows)
    case.out_ready(2, 6000, 150, 0x777)
    case.wait_cycles(6000)
    case.out_ready(1, 3000)
    case.wait_cycles(3100)
    case.read(STATUS)
    return case


def register_map():
    case = Case("register_map", 7, 120000)
    listed = LISTED
    unlisted = [a for a in range(1024) if a not in listed]
    sample = sorted(set(unlisted[::7] + [a for a in unlisted if a < 0x100 and (a - 1 in listed or a + 1 in listed)] + [0x3FF]))

    case.note("defaults of every address")
    for addr in range(1024):
        case.read(addr)

    # STATUS events with the default settings
    case.note("status bits")
    case.line(13, sof=True, beats=3)
    case.line(0, sof=True, beats=370)
    case.line(0, beats=20)
    case.line(0, sof=True, beats=360)
    case.send()
    case.settle(600)
    case.read(STATUS)
    case.write(STATUS, 0x2)
    case.read(STATUS)
    case.write(STATUS, 0x1D)
    case.read(STATUS)

    # Clear while bad bursts set the bit every cycle
    case.note("clear during events")
    for _ in range(600):
        case.line(15, beats=1)
    case.send()
    case.wait_cycles(100)
    case.write(STATUS, 0x1)
    case.read(STATUS, extra=0x1)
    case.settle(50)
    case.read(STATUS, extra=0x1)
    case.write(STATUS, 0x1)
    case.read(STATUS)

    # Two data patterns that differ in every bit and from one address to the next
    for name, pattern in (("address pattern", lambda a: mix(a * 0x3B9)),
                          ("inverted pattern", lambda a: ~mix(a * 0x3B9) & MASK32)):
        case.note(name)
        for addr in listed + sample:
            case.write(addr, pattern(addr))
        for addr in listed + sample:
            case.read(addr)

    # Every write to a bank clocks all of its settings, so read them all again after one more write to each
    case.note("one more write to each bank")
    case.write(0x005, 0x5A5A5A5A)
    case.write(0x054, 0xA5A5A5A5)
    for addr in listed:
        case.read(addr)

    case.note("core reset returns the defaults")
    case.reset_core(5, phase_out=11, hold=6)
    for addr in listed:
        case.read(addr)

    case.note("register reset keeps the registers")
    case.write(HSTEP, 0x123)
    case.write(BG_COLOR, 0x405060)
    case.reset_reg(7, hold=3)
    case.read(HSTEP)
    case.read(BG_COLOR)
    return case


def handover():
    case = Case("handover", 8, 150000)
    case.note("flows 5, 6, 4 and 7 at positions 0 to 3, flows 5 and 6 again at 4 and 5")
    scale(case, 8, 0x02B, 0x000)
    vinc(case, (4, 5, 6, 7), 0x100, 0x100)
    place(case, [5, 6, 4, 7, 5, 6])

    # Pace the lines as the filter would, so that dropped frames take as long as filled ones. Flow 4 sends one
    # frame with the first one of flows 5 and 6, and flow 7 starts its first frame after the first hand-over,
    # so that frames start while the flows show different buffers.
    case.note("frames faster than mosaic frames")
    for frame in range(7):
        for r in range(54):
            case.line(5, sof=r == 0, beats=8, gap=LINE_CYCLES - 8)
            case.line(6, sof=r == 0, beats=8, gap=LINE_CYCLES - 8, ragged=True)
            if frame in (0, 3):
                case.line(4 if frame == 0 else 7, sof=r == 0, beats=8, gap=LINE_CYCLES - 8)
    case.send()
    case.wait_shown((5, 6), handovers=2)
    case.wait_shown((4, 7))
    case.note("two hand-overs of flows 5 and 6, one of flows 4 and 7")
    case.read(STATUS, extra=FRAME_DROP)
    case.write(STATUS, FRAME_DROP)
    for f in (5, 6):
        case.model.show(f, case.tile_of(f, 0))
        case.model.show(f, case.tile_of(f, 3))
    for f in (4, 7):
        case.model.show(f, case.tile_of(f, 0))
    for f in (4, 5, 6, 7, 8):
        case.read(FLOW_STATUS + f, shown_parity=True)
    return case


def overlays():
    case = Case("overlays", 9, 200000)
    flows = (2, 7, 9)
    case.note("tiles of flows 2, 7 and 9")
    scale(case, 132, 0x2C0, 0x090)
    vinc(case, (2,), 0x100, 0x100)
    vinc(case, (7,), 0x0C0, 0x060)
    vinc(case, (9,), 0x1FF, 0x180)
    for r in range(72):
        case.line(7, sof=r == 0, beats=132)
        if r < 54:
            case.line(2, sof=r == 0, beats=132)
            case.line(9, sof=r == 0, beats=132, flat=1023)
    case.send()
    case.settle(2000)

    # Odd border width, alarm blend and background colour
    case.note("overlay set 1, odd border")
    place(case, [2 | 0x10, 2 | 0x20, 7 | 0x30, 15 | 0x10, 9, 12 | 0x20, 0 | 0x10, 7, 9 | 0x10, 2, 14, 7 | 0x20])
    case.write(BG_COLOR, 0x2A5F90)
    case.write(BORDER_COLOR, 0xC01080)
    case.write(ALARM_COLOR, 0x51F05A)
    case.write(OVERLAY, 0x0006_0A03)
    shown = {f: case.tile_of(f) for f in flows}
    case.check_mosaic(shown)
    for f in range(FLOWS):
        case.read(FLOW_STATUS + f)

    # Even border width, alphas at and above 16
    case.note("overlay set 2, even border")
    place(case, [9 | 0x20, 9 | 0x30, 2, 7 | 0x10, 13 | 0x30, 9 | 0x10, 2 | 0x30, 11, 7 | 0x20, 9, 2 | 0x10, 7])
    case.write(BG_COLOR, 0x801020)
    case.write(OVERLAY, 0x0010_1402)
    case.check_mosaic({})
    case.wait_frames(1)
    return case


def fields():
    case = Case("fields", 10, 250000)
    both = (0, 1)
    case.note("flows 0 to 3 with FIELD 2, 3, 0 and 1")
    scale(case, 16, 0x050, 0x020)
    vinc(case, range(4), 0x100, 0x80)
    for f, field in enumerate((2, 3, 0, 1)):
        case.write(FLOW_CTRL + f, field << 1 | 1)

    # Each field of an interlaced frame fills a tile of its own when both are used, and the tiles are shown in turn
    case.note("field 0 lines, in_sof on the first")
    for r in range(54):
        for f in range(4):
            case.line(f, sof=r == 0, field=0, beats=16)
    case.send()
    case.wait_shown((0, 1, 2), limit=3 * FRAME_CYCLES)
    case.read(STATUS)
    case.note("field 1 lines, no in_sof")
    for r in range(54):
        for f in range(4):
            case.line(f, field=1, beats=16)
    case.send()
    case.wait_shown(both, handovers=2, limit=3 * FRAME_CYCLES)
    case.wait_shown((3,), limit=FRAME_CYCLES)
    case.read(STATUS)
    for f in range(4):
        for index in range(2 if f in both else 1):
            case.model.show(f, case.tile_of(f, index))
        case.read(FLOW_STATUS + f, shown_parity=True)

    # A field change while the tile of the first field is still filling abandons that tile
    case.note("field change in mid-tile")
    for r in range(20):
        case.line(0, sof=r == 0, field=0, beats=16)
    for r in range(54):
        case.line(0, field=1, beats=16)
    case.send()
    case.wait_shown((0,), handovers=3, limit=3 * FRAME_CYCLES)
    case.read(STATUS)
    case.model.show(0, case.tile_of(0, 2))
    case.read(FLOW_STATUS + 0, shown_parity=True)
    return case


def main():
    global CASES
    builders = [workload, core_reset, register_reset, sram_pairs, malformed, backpressure, register_map, handover, overlays,
                fields]
    names = [name for name in sys.argv[1:] if not name.startswith("--")]
    check = "--check" in sys.argv[1:]
    committed = CASES
    scratch = tempfile.TemporaryDirectory() if check else None
    if check:
        CASES = Path(scratch.name)
    print(f"LUMA_TAPS {LUMA_TAPS}")
    for build in builders:
        if names and build.__name__ not in names:
            continue
        print(f"case {build.__name__}")
        build().save()

    # Compare the fresh cases with the committed ones
    if check:
        differ = []
        for folder in sorted(CASES.iterdir()):
            fresh = sorted(p.name for p in folder.iterdir())
            kept = sorted(p.name for p in (committed / folder.name).glob("*")) if (committed / folder.name).is_dir() else []
            if fresh != kept:
                differ.append(f"{folder.name}: files {kept} against {fresh}")
                continue
            match, mismatch, errors = filecmp.cmpfiles(folder, committed / folder.name, fresh, shallow=False)
            differ += [f"{folder.name}/{name}" for name in mismatch + errors]
        scratch.cleanup()
        for item in differ:
            print(f"stale: {item}")
        print(f"cases {'differ from' if differ else 'equal'} the generator's output")
        sys.exit(1 if differ else 0)


if __name__ == "__main__":
    main()
