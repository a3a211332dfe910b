# ============================================================================
#  tce_model.py  Bit-exact reference model of the tce block
# ============================================================================

import copy
import sys
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

CELL_SIZE        = 128
LANES            = 8
GROUPS           = CELL_SIZE // LANES
CELL_BEATS       = CELL_SIZE * GROUPS
CELL_PIXELS      = CELL_SIZE * CELL_SIZE
LOOP_DELAY       = 9
PHASE_LIMIT      = 511
ACCUM_LIMIT      = 32704

KIND_CELL        = 0
KIND_CONFIG      = 1
KIND_TEMPLATE    = 2
KIND_RESERVED    = 3

BEAT_RESIDUAL    = 0
BEAT_SCORE       = 1
BEAT_RESPONSE    = 2

OP_NONE          = 0
OP_WRITE         = 1
OP_READ          = 2
OP_INVALID       = 3

EVENT_PIX        = 0x01
EVENT_CORE       = 0x02
EVENT_LONG       = 0x04
EVENT_END        = 0xFF

CHECK_EXACT      = 0x00
CHECK_CUT        = 0x01
CHECK_CUT_SCORE  = 0x02
CHECK_CORE_RESET = 0xFE
CHECK_END        = 0xFF

# score flags
ABORTED          = 0x01
SHORT            = 0x02
UNTERMINATED     = 0x04
MARKER           = 0x08
NO_TEMPLATE      = 0x10
FIT_KEPT         = 0x20
FIT_RANGE        = 0x40

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ADDR_ID         = 0x00
ADDR_CONTROL    = 0x01
ADDR_LOOP_GAIN  = 0x02
ADDR_PHASE_INIT = 0x03
ADDR_THRESHOLD  = 0x04
ADDR_GAIN_SET   = 0x05
ADDR_OFFSET_SET = 0x06
ADDR_STATUS     = 0x10
ADDR_GAIN       = 0x11
ADDR_OFFSET     = 0x12
ADDR_PHASE      = 0x13
ADDR_DROPPED    = 0x14
ADDR_CELLS      = 0x15


@dataclass(frozen=True)
class Register:
    name:     str
    writable: bool
    reset:    int
    mask:     int


REGISTERS = {
    ADDR_ID:         Register("ID",         False, 0x54434501, 0xFFFFFFFF),
    ADDR_CONTROL:    Register("CONTROL",    True,  0x00000005, 0x00000007),
    ADDR_LOOP_GAIN:  Register("LOOP_GAIN",  True,  0x00000804, 0x00000F0F),
    ADDR_PHASE_INIT: Register("PHASE_INIT", True,  0x00000000, 0x03FF03FF),
    ADDR_THRESHOLD:  Register("THRESHOLD",  True,  0x00000018, 0x000007FF),
    ADDR_GAIN_SET:   Register("GAIN_SET",   True,  0x00001000, 0x0000FFFF),
    ADDR_OFFSET_SET: Register("OFFSET_SET", True,  0x00000000, 0x00001FFF),
    ADDR_STATUS:     Register("STATUS",     False, 0x00000000, 0x00000001),
    ADDR_GAIN:       Register("GAIN",       False, 0x00001000, 0x0000FFFF),
    ADDR_OFFSET:     Register("OFFSET",     False, 0x00000000, 0x00001FFF),
    ADDR_PHASE:      Register("PHASE",      False, 0x00000000, 0x03FF03FF),
    ADDR_DROPPED:    Register("DROPPED",    False, 0x00000000, 0x0000FFFF),
    ADDR_CELLS:      Register("CELLS",      False, 0x00000000, 0x0000FFFF),
}

GAIN_ONE = 0x1000

# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)

# ----------------------------------------------------------------------------
# Resample
# ----------------------------------------------------------------------------

def resample(template, x0, y0, px, py):
    """Bilinear sample and gradients of the template at (x0 + px/64, y0 + py/64)."""
    xi = x0 + (px >> 6)
    fx = px & 63
    yi = y0 + (py >> 6)
    fy = py & 63

    # edge clamp
    c0 = clamp(xi, 0, CELL_SIZE - 1)
    c1 = clamp(xi + 1, 0, CELL_SIZE - 1)
    row_clamped = yi < 0 or yi > CELL_SIZE - 2
    if yi < 0:
        r0 = r1 = 0
        fy = 0
    elif yi > CELL_SIZE - 2:
        r0 = r1 = CELL_SIZE - 1
        fy = 0
    else:
        r0 = yi
        r1 = yi + 1

    a0 = template[r0][c0]
    b0 = template[r0][c1]
    a1 = template[r1][c0]
    b1 = template[r1][c1]

    # interpolation
    h0 = (64 - fx) * a0 + fx * b0
    h1 = (64 - fx) * a1 + fx * b1
    v = (64 - fy) * h0 + fy * h1
    tr = rnd(v, 8)
    gx = rnd((64 - fy) * (b0 - a0) + fy * (b1 - a1), 6)
    gy = 0 if row_clamped else rnd(h1 - h0, 6)
    return tr, gx, gy

# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------

def compare(observed, tr, gain, offset, threshold):
    """Residual and defect flag of one lane."""
    product = gain * tr
    residual = sat(rnd(observed * 65536 - product - offset * 4096, 16), 12)
    defect = residual > threshold or residual < -threshold
    return residual, defect


def loop_error(weighted_sum):
    return sat(rnd(weighted_sum, 8), 12)

# ----------------------------------------------------------------------------
# Track
# ----------------------------------------------------------------------------

@dataclass
class LoopAxis:
    accumulator: int = 0
    integrator:  int = 0

    @property
    def phase(self):
        return rnd(self.accumulator, 6)

    def load(self, phase_init):
        self.accumulator = 64 * max(phase_init, -PHASE_LIMIT)
        self.integrator = 0


def track(axis, error, kp_shift, ki_shift):
    """One loop filter update of one axis."""
    axis.integrator = sat(axis.integrator + rnd(error, ki_shift), 16)
    axis.accumulator = clamp(axis.accumulator + rnd(error, kp_shift) + axis.integrator,
                             -ACCUM_LIMIT, ACCUM_LIMIT)

# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

@dataclass
class FitSums:
    st:  int = 0
    so:  int = 0
    stt: int = 0
    sto: int = 0

    def add(self, tr, observed):
        self.st += tr
        self.so += observed
        self.stt += tr * tr
        self.sto += tr * observed


def fit(sums):
    """Gain and offset solved from the cell sums, or None when out of range."""
    num = CELL_PIXELS * sums.sto - sums.st * sums.so
    den = CELL_PIXELS * sums.stt - sums.st * sums.st
    if not 0 < num < den:
        return None

    quotient = (num << 17) // den
    gain = (quotient + 1) >> 1
    if gain > 0xFFFF:
        return None

    offset = rnd(sums.so * 65536 - gain * sums.st, 26)
    if not -4096 <= offset <= 4095:
        return None
    return gain, offset

# ----------------------------------------------------------------------------
# Score and pack
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class OutputBeat:
    check: int
    tuser: int
    tlast: int
    tdata: int


def output_tuser(kind, tag, first_of_cell=False, first_of_row=False):
    return kind | (first_of_cell << 2) | (first_of_row << 3) | (tag << 4)


def pack_residual(index, residuals, defects):
    tdata = 0
    for k, residual in enumerate(residuals):
        tdata |= unsigned(residual, 12) << (12 * k)
    for k, defect in enumerate(defects):
        tdata |= int(defect) << (96 + k)
    tdata |= (index // GROUPS) << 112
    tdata |= (index % GROUPS) << 120
    return tdata


def score(residuals, defects):
    """Absolute residual sum and defect count of one beat."""
    return sum(abs(r) for r in residuals), sum(defects)


def pack_score(abs_sum, defects, beats, flags, gain, offset, phase_x, phase_y):
    tdata = unsigned(abs_sum, 32)
    tdata |= unsigned(defects, 16) << 32
    tdata |= unsigned(beats, 12) << 48
    tdata |= flags << 64
    tdata |= unsigned(gain, 16) << 72
    tdata |= unsigned(offset, 16) << 88
    tdata |= unsigned(phase_x, 12) << 104
    tdata |= unsigned(phase_y, 12) << 116
    return tdata


def pack_response(read_data, read_addr, read, committed, bad_op, bad_addr, marker, beats):
    tdata = unsigned(read_data, 32)
    tdata |= read_addr << 32
    tdata |= int(read) << 40
    tdata |= int(committed) << 41
    tdata |= int(bad_op) << 42
    tdata |= int(bad_addr) << 43
    tdata |= int(marker) << 44
    tdata |= min(beats, 0xFFFF) << 48
    return tdata

# ----------------------------------------------------------------------------
# Packets in progress
# ----------------------------------------------------------------------------

@dataclass
class CellPacket:
    tag:          int
    loop_en:      bool
    kp_shift:     int
    ki_shift:     int
    threshold:    int
    gain:         int
    offset:       int
    template_ok:  bool
    start_x:      LoopAxis
    start_y:      LoopAxis
    count:        int = 0
    applied:      int = 0
    marker:       bool = False
    abs_sum:      int = 0
    defects:      int = 0
    errors:       list = field(default_factory=list)
    beats:        list = field(default_factory=list)
    sums:         FitSums = field(default_factory=FitSums)
    phase_trace:  list = field(default_factory=list)


@dataclass
class TemplatePacket:
    tag:    int
    count:  int = 0
    marker: bool = False


@dataclass
class ConfigPacket:
    tag:       int
    count:     int = 0
    marker:    bool = False
    bad_op:    bool = False
    bad_addr:  bool = False
    read_addr: int = None
    writes:    list = field(default_factory=list)


@dataclass
class DiscardPacket:
    pass


@dataclass
class CellRecord:
    tag:        int
    flags:      int
    beats:      int
    abs_sum:    int
    defects:    int
    gain:       int
    offset:     int
    phase_x:    int
    phase_y:    int
    start:      tuple
    trace:      list

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class TceModel:
    """Port-level model: input beats and reset events in, expected output beats out."""

    def __init__(self):
        self.template = [[0] * CELL_SIZE for _ in range(CELL_SIZE)]
        self.output = []
        self.cells = []
        self.packet = None
        self.reset_core(marker=False)

    # resets

    def reset_core(self, marker=True):
        # The beats of a cut cell may or may not leave before the reset; the
        # marker lets the testbench drop whatever had not arrived.
        if isinstance(self.packet, CellPacket):
            self.output.extend(self.packet.beats)
        if marker:
            self.output.append(OutputBeat(CHECK_CORE_RESET, 0, 0, 0))

        self.registers = {addr: reg.reset for addr, reg in REGISTERS.items() if reg.writable}
        self.fit_gain = GAIN_ONE
        self.fit_offset = 0
        self.axis_x = LoopAxis()
        self.axis_y = LoopAxis()
        self.template_valid = False
        self.dropped = 0
        self.cells_started = 0
        self.packet = None

    def reset_pix(self):
        if isinstance(self.packet, CellPacket):
            self._abort_cell(self.packet)
        self.packet = None

    # register access

    def read_register(self, addr):
        if addr in self.registers:
            return self.registers[addr]
        if addr == ADDR_ID:
            return REGISTERS[ADDR_ID].reset
        if addr == ADDR_STATUS:
            return int(self.template_valid)
        if addr == ADDR_GAIN:
            return self.fit_gain
        if addr == ADDR_OFFSET:
            return unsigned(self.fit_offset, 13)
        if addr == ADDR_PHASE:
            return unsigned(self.axis_x.phase, 10) | (unsigned(self.axis_y.phase, 10) << 16)
        if addr == ADDR_DROPPED:
            return self.dropped
        if addr == ADDR_CELLS:
            return self.cells_started
        return 0

    # input beats

    def push(self, tdata, tuser, tlast):
        sop = tuser & 1
        sor = (tuser >> 1) & 1

        if self.packet is None:
            kind = (tuser >> 2) & 3
            tag = tuser >> 4
            if not sop or kind == KIND_RESERVED:
                self.dropped = min(self.dropped + 1, 0xFFFF)
                self.packet = None if tlast else DiscardPacket()
                return
            if kind == KIND_CELL:
                self.packet = self._open_cell(tag)
            elif kind == KIND_TEMPLATE:
                self.packet = TemplatePacket(tag)
                self.template_valid = False
            else:
                self.packet = ConfigPacket(tag)

        packet = self.packet
        if isinstance(packet, DiscardPacket):
            if tlast:
                self.packet = None
        elif isinstance(packet, CellPacket):
            self._cell_beat(packet, tdata, sop, sor, tlast)
        elif isinstance(packet, TemplatePacket):
            self._template_beat(packet, tdata, sop, sor, tlast)
        else:
            self._config_beat(packet, tdata, sop, tlast)

    def run(self, lines):
        """Apply parsed input lines (gap, event, tlast, tuser, tdata) in order."""
        for gap, event, tlast, tuser, tdata in lines:
            if event == EVENT_END:
                break

            # Both resets together act as a core reset, since the output buffer is cleared.
            if event & EVENT_CORE:
                self.reset_core()
            elif event & EVENT_PIX:
                self.reset_pix()
            self.push(tdata, tuser, tlast)
        return self.output

    # cell packets

    def _open_cell(self, tag):
        control = self.registers[ADDR_CONTROL]
        loop_gain = self.registers[ADDR_LOOP_GAIN]
        phase_init = self.registers[ADDR_PHASE_INIT]
        fit_en = bool(control & 4)

        if control & 2:
            self.axis_x.load(signed(phase_init, 10))
            self.axis_y.load(signed(phase_init >> 16, 10))
        self.cells_started = (self.cells_started + 1) & 0xFFFF

        return CellPacket(
            tag=tag,
            loop_en=bool(control & 1),
            kp_shift=loop_gain & 0xF,
            ki_shift=(loop_gain >> 8) & 0xF,
            threshold=self.registers[ADDR_THRESHOLD],
            gain=self.fit_gain if fit_en else self.registers[ADDR_GAIN_SET],
            offset=self.fit_offset if fit_en else signed(self.registers[ADDR_OFFSET_SET], 13),
            template_ok=self.template_valid,
            start_x=copy.copy(self.axis_x),
            start_y=copy.copy(self.axis_y),
        )

    def _apply_errors(self, cell, upto):
        while cell.applied < upto:
            error_x, error_y = cell.errors[cell.applied]
            track(self.axis_x, error_x, cell.kp_shift, cell.ki_shift)
            track(self.axis_y, error_y, cell.kp_shift, cell.ki_shift)
            cell.applied += 1

    def _cell_beat(self, cell, tdata, sop, sor, tlast):
        index = cell.count
        if sor != (index % GROUPS == 0) or (index > 0 and sop):
            cell.marker = True

        # phase of this beat
        if cell.loop_en and index >= LOOP_DELAY:
            self._apply_errors(cell, index - LOOP_DELAY + 1)
        px = self.axis_x.phase
        py = self.axis_y.phase
        cell.phase_trace.append((px, py))

        # lanes
        y0 = index // GROUPS
        residuals = [0] * LANES
        defects = [False] * LANES
        sum_x = 0
        sum_y = 0
        if cell.template_ok:
            for k in range(LANES):
                x0 = LANES * (index % GROUPS) + k
                observed = (tdata >> (8 * k)) & 0xFF
                tr, gx, gy = resample(self.template, x0, y0, px, py)
                residual, defect = compare(observed, tr, cell.gain, cell.offset, cell.threshold)
                residuals[k] = residual
                defects[k] = defect
                sum_x += residual * gx
                sum_y += residual * gy
                cell.sums.add(tr, observed)
        cell.errors.append((loop_error(sum_x), loop_error(sum_y)))

        # cell score terms
        beat_sum, beat_defects = score(residuals, defects)
        cell.abs_sum += beat_sum
        cell.defects += beat_defects

        tuser = output_tuser(BEAT_RESIDUAL, cell.tag, index == 0, index % GROUPS == 0)
        cell.beats.append(OutputBeat(CHECK_EXACT, tuser, 0, pack_residual(index, residuals, defects)))
        cell.count += 1

        if tlast and cell.count < CELL_BEATS:
            self._close_cell(cell, SHORT)
        elif cell.count == CELL_BEATS:
            self._close_cell(cell, 0 if tlast else UNTERMINATED)

    def _close_cell(self, cell, flags):
        if cell.marker:
            flags |= MARKER
        if not cell.template_ok:
            flags |= NO_TEMPLATE

        if flags & (SHORT | NO_TEMPLATE):
            self._restore_phase(cell)
            flags |= FIT_KEPT
        else:
            if cell.loop_en:
                self._apply_errors(cell, len(cell.errors))
            solution = fit(cell.sums)
            if solution is None:
                flags |= FIT_KEPT | FIT_RANGE
            else:
                self.fit_gain, self.fit_offset = solution

        self.output.extend(cell.beats)
        self._emit_score(cell, flags, CHECK_EXACT)
        self.packet = None

    def _abort_cell(self, cell):
        flags = ABORTED | FIT_KEPT
        if cell.marker:
            flags |= MARKER
        if not cell.template_ok:
            flags |= NO_TEMPLATE
        self._restore_phase(cell)
        self.output.extend(OutputBeat(CHECK_CUT, b.tuser, b.tlast, b.tdata) for b in cell.beats)
        self._emit_score(cell, flags, CHECK_CUT_SCORE)

    def _restore_phase(self, cell):
        self.axis_x = copy.copy(cell.start_x)
        self.axis_y = copy.copy(cell.start_y)

    def _emit_score(self, cell, flags, check):
        phase_x = self.axis_x.phase
        phase_y = self.axis_y.phase
        tdata = pack_score(cell.abs_sum, cell.defects, cell.count, flags,
                           self.fit_gain, self.fit_offset, phase_x, phase_y)
        self.output.append(OutputBeat(check, output_tuser(BEAT_SCORE, cell.tag), 1, tdata))
        self.cells.append(CellRecord(
            tag=cell.tag, flags=flags, beats=cell.count, abs_sum=cell.abs_sum,
            defects=cell.defects, gain=self.fit_gain, offset=self.fit_offset,
            phase_x=phase_x, phase_y=phase_y,
            start=(cell.start_x.phase, cell.start_y.phase), trace=cell.phase_trace))

    # template packets

    def _template_beat(self, packet, tdata, sop, sor, tlast):
        index = packet.count
        if sor != (index % GROUPS == 0) or (index > 0 and sop):
            packet.marker = True

        row = self.template[index // GROUPS]
        for k in range(LANES):
            row[LANES * (index % GROUPS) + k] = (tdata >> (8 * k)) & 0xFF
        packet.count += 1

        if tlast or packet.count == CELL_BEATS:
            self.template_valid = packet.count == CELL_BEATS and bool(tlast) and not packet.marker
            self.packet = None

    # configuration packets

    def _config_beat(self, packet, tdata, sop, tlast):
        if packet.count > 0 and sop:
            packet.marker = True
        packet.count += 1

        addr = tdata & 0xFF
        op = (tdata >> 8) & 3
        data = (tdata >> 32) & 0xFFFFFFFF
        register = REGISTERS.get(addr)
        if op == OP_INVALID:
            packet.bad_op = True
        elif op == OP_WRITE:
            if register is None or not register.writable:
                packet.bad_addr = True
            else:
                packet.writes.append((addr, data & register.mask))
        elif op == OP_READ:
            if register is None:
                packet.bad_addr = True
            packet.read_addr = addr

        if tlast:
            self._close_config(packet)

    def _close_config(self, packet):
        committed = not (packet.bad_op or packet.bad_addr or packet.marker)
        if committed:
            for addr, value in packet.writes:
                self.registers[addr] = value

        read = packet.read_addr is not None
        read_addr = packet.read_addr if read else 0
        read_data = self.read_register(read_addr) if read and read_addr in REGISTERS else 0
        tdata = pack_response(read_data, read_addr, read, committed, packet.bad_op,
                              packet.bad_addr, packet.marker, packet.count)
        self.output.append(OutputBeat(CHECK_EXACT, output_tuser(BEAT_RESPONSE, packet.tag), 1, tdata))
        self.packet = None

# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def parse_input_line(text):
    word = int(text, 16)
    return ((word >> 88) & 0xFF, (word >> 80) & 0xFF, (word >> 72) & 1,
            (word >> 64) & 0xFF, word & ((1 << 64) - 1))


def format_input_line(gap, event, tlast, tuser, tdata):
    return f"{gap:02x}{event:02x}{tlast:02x}{tuser:02x}{tdata:016x}"


def format_output_line(beat):
    return f"{beat.check:02x}00{beat.tlast:02x}{beat.tuser:02x}{beat.tdata:032x}"


def read_input_file(path):
    lines = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if text:
                lines.append(parse_input_line(text))
    return lines


def main(argv):
    if len(argv) != 2:
        print("usage: python3 model/tce_model.py CASE.in.hex", file=sys.stderr)
        return 2
    model = TceModel()
    for beat in model.run(read_input_file(argv[1])):
        print(format_output_line(beat))
    print(format_output_line(OutputBeat(CHECK_END, 0, 0, 0)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
