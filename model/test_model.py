# ============================================================================
#  test_model.py  Hand-computed checks of the tce reference model
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tce_model import (ADDR_CONTROL, ADDR_GAIN_SET, ADDR_LOOP_GAIN, ADDR_THRESHOLD, CELL_PIXELS,
                       FIT_KEPT, OP_INVALID, OP_READ, OP_WRITE, SHORT, FitSums, LoopAxis, TceModel,
                       compare, fit, resample, track)


def blank_template():
    return [[0] * 128 for _ in range(128)]


def config_beat(op, addr, data=0):
    return (data << 32) | (op << 8) | addr


def test_interpolation():
    template = blank_template()
    template[5][5], template[5][6] = 10, 20
    template[6][5], template[6][6] = 30, 50

    # h0 = 48*10 + 16*20 = 800, h1 = 48*30 + 16*50 = 2240, v = 32*800 + 32*2240 = 97280
    assert resample(template, 5, 5, 16, 32) == (380, 15, 23)

    # px = -48 is one pixel left with fx = 16
    assert resample(template, 6, 5, -48, 32) == (380, 15, 23)


def test_edge_clamp():
    template = blank_template()
    template[127][126], template[127][127] = 40, 200
    template[126][127] = 90

    # row 127 with any positive fy is a row clamp: fy taken as 0, gy = 0
    assert resample(template, 127, 127, 0, 20) == (200 * 16, 0, 0)
    assert resample(template, 126, 127, 32, 20) == (120 * 16, 160, 0)

    # column 128 reads column 127, so the right-hand lane sees no x gradient
    assert resample(template, 127, 126, 40, 0) == (90 * 16, 0, 110)


def test_residual():
    # 100 - 1.1 * 100 - 5 = -15.01
    assert compare(100, 1600, 4506, 80, 24) == (-15, False)
    assert compare(100, 1600, 4096, -400, 24) == (25, True)
    assert compare(100, 1600, 4096, 384, 24) == (-24, False)
    assert compare(255, 4080, 0xFFFF, 0, 24) == (-2048, True)


def test_fit():
    sums = FitSums()
    for _ in range(CELL_PIXELS // 2):
        sums.add(1600, 115)
        sums.add(3200, 225)

    # slope 55/800 gives q = 9011, gain 4506 (1.1), offset 5.0 in Q9.4
    assert fit(sums) == (4506, 80)

    flat = FitSums()
    for _ in range(CELL_PIXELS):
        flat.add(2048, 130)
    assert fit(flat) is None

    inverted = FitSums()
    for _ in range(CELL_PIXELS // 2):
        inverted.add(1600, 200)
        inverted.add(3200, 100)
    assert fit(inverted) is None


def test_loop_update():
    axis = LoopAxis()
    track(axis, 1000, 4, 8)
    assert (axis.integrator, axis.accumulator, axis.phase) == (4, 67, 1)

    axis = LoopAxis()
    track(axis, -1000, 4, 8)
    assert (axis.integrator, axis.accumulator, axis.phase) == (-4, -66, -1)


def test_loop_clamp():
    axis = LoopAxis(accumulator=32700, integrator=32767)
    track(axis, 2047, 0, 0)
    assert (axis.integrator, axis.accumulator, axis.phase) == (32767, 32704, 511)

    axis.load(-512)
    assert (axis.accumulator, axis.phase) == (-32704, -511)


def test_loop_in_beats():
    model = TceModel()
    model.registers[ADDR_CONTROL] = 0x1
    model.registers[ADDR_LOOP_GAIN] = 0x000
    model.registers[ADDR_GAIN_SET] = 0
    model.template = [[2 * x for x in range(128)] for _ in range(128)]
    model.template_valid = True

    for index in range(32):
        tuser = (index == 0) | ((index % 16 == 0) << 1) | (5 << 4)
        model.push((1 << 64) - 1, tuser, index == 31)

    # beat 0 gives e = round(8 * 255 * 2, 8) = 16, so I = 16, A = 32 and the phase is 1 from beat 9
    cell = model.cells[-1]
    assert cell.trace[:9] == [(0, 0)] * 9
    assert cell.trace[9] == (1, 0)
    assert cell.flags == SHORT | FIT_KEPT
    assert (cell.phase_x, cell.phase_y) == (0, 0)


def test_read_before_write():
    model = TceModel()
    model.push(config_beat(OP_READ, ADDR_THRESHOLD), 0x01 | (1 << 2) | (3 << 4), 0)
    model.push(config_beat(OP_WRITE, ADDR_THRESHOLD, 0xFFFF0033), 0x00, 0)
    model.push(config_beat(OP_WRITE, ADDR_LOOP_GAIN, 0x00000312), 0x00, 1)
    response = model.output[-1]
    assert response.tuser == 0x32 and response.tlast == 1
    assert response.tdata == 0x0003_0300_0000_0033 | (ADDR_THRESHOLD << 32)
    assert model.read_register(ADDR_LOOP_GAIN) == 0x302

    # OP 3 in a packet commits nothing
    model.push(config_beat(OP_WRITE, ADDR_GAIN_SET, 0x2000), 0x01 | (1 << 2) | (4 << 4), 0)
    model.push(config_beat(OP_INVALID, ADDR_GAIN_SET), 0x00, 1)
    assert model.read_register(ADDR_GAIN_SET) == 0x1000
    assert (model.output[-1].tdata >> 40) & 0x1F == 0b00100
