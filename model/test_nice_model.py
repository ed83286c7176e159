# Reference model tests

import cmath
import math
import random

import numpy
import pytest

from nice_model import (
    RESET_CONFIG,
    NiceModel,
    cycles,
    flat_index,
    iterate,
    multiply,
    pack_elements,
    rescale,
    right_shift,
    round_half_up,
    saturate,
    unpack_row,
)


@pytest.fixture
def report(capsys):
    def emit(text):
        with capsys.disabled():
            print(text)
    return emit


# generate residuals

class Stimulus:
    def __init__(self, seed):
        self.random = random.Random(seed)

    def gaussian(self):
        first = 1.0 - self.random.random()
        second = self.random.random()
        return math.sqrt(-2.0 * math.log(first)) * math.cos(2.0 * math.pi * second)

    def complex_gaussian(self, power):
        scale = math.sqrt(power / 2.0)
        return complex(scale * self.gaussian(), scale * self.gaussian())

    def phases(self):
        return [cmath.exp(2j * math.pi * self.random.random()) for _ in range(8)]

    def block(self, n, noise_power, interferer_power=0.0, steering=None):
        samples = []
        for _ in range(n):
            symbol = self.complex_gaussian(interferer_power) if interferer_power else 0
            row = []
            for port in range(8):
                value = self.complex_gaussian(noise_power)
                if interferer_power:
                    value += symbol * steering[port]
                row.append(value)
            samples.append(row)
        return quantize(samples)


def quantize(samples):
    def clip(value):
        return max(-32768, min(32767, int(round(value * 32768))))
    return [[(clip(value.real), clip(value.imag)) for value in row] for row in samples]


# drive and decode streams

def send(model, elements, carrier, index):
    user = (carrier << 7) | index
    beats = []
    for number, element in enumerate(elements):
        beats += model.push(pack_elements(element), int(number == len(elements) - 1), user)
    return beats


def send_raw(model, elements, user, last_at=None):
    beats = []
    for number, element in enumerate(elements):
        beats += model.push(pack_elements(element), int(number == last_at), user)
    return beats


def fields(user):
    exponent = (user >> 8) & 0x1F
    if exponent >= 16:
        exponent -= 32
    return {
        "index": user & 0x7F,
        "carrier": (user >> 7) & 1,
        "exponent": exponent,
        "iterations": (user >> 13) & 0xF,
        "converged": (user >> 17) & 1,
        "cold": (user >> 18) & 1,
        "restart": (user >> 19) & 1,
    }


def to_array(matrix, one):
    return numpy.array([[complex(real, imag) for real, imag in row] for row in matrix]) / one


def inverse_root(matrix):
    values, vectors = numpy.linalg.eigh(matrix)
    return vectors @ numpy.diag(values ** -0.5) @ vectors.conj().T


def largest_eigenvalue(matrix):
    return max(numpy.linalg.eigvals(matrix).real)


# check arithmetic helpers

def test_rounding_and_saturation(report):
    assert round_half_up(5, 1) == 3
    assert round_half_up(-5, 1) == -2
    assert round_half_up(3, 1) == 2
    assert round_half_up(-3, 1) == -1
    assert round_half_up(-6, 2) == -1
    assert round_half_up(6, 2) == 2
    assert round_half_up(1234, 0) == 1234
    assert saturate(40000) == 32767
    assert saturate(-40000) == -32768
    assert saturate(-32768) == -32768

    # saturate a square of large entries
    large = [[(16000, 0) if i == j else (0, 0) for j in range(8)] for i in range(8)]
    square = multiply(large, large, 12)
    assert square[0][0] == (32767, 0)
    negative = [[(-16000, 16000) if i == j else (0, 0) for j in range(8)] for i in range(8)]
    square = multiply(negative, negative, 12)
    assert square[3][3] == (0, -32768)

    # shift a warm start both ways
    start = [[(20000, -3) if i == j else (5, -5) for j in range(8)] for i in range(8)]
    assert rescale(start, 1)[0][0] == (32767, -6)
    assert rescale(start, 1)[0][1] == (10, -10)
    assert rescale(start, -1)[0][0] == (10000, -1)
    assert rescale(start, -2)[0][1] == (1, -1)
    report("rounding and saturation: ok")


def test_packing_and_indices(report):
    elements = [(-32768, 32767), (1, -1), (0, 0), (-2, 3),
                (100, -100), (32767, -32768), (7, 8), (-9, -10)]
    word = pack_elements(elements)
    assert word & 0xFFFFFFFF == 0x7FFF8000
    assert unpack_row(word) == elements

    assert [flat_index(i, i) for i in range(8)] == [0, 8, 15, 21, 26, 30, 33, 35]
    assert flat_index(0, 7) == 7 and flat_index(6, 7) == 34

    # pick odd shifts from the trace
    assert right_shift(0) == 1
    assert right_shift(1 << 13) == 1
    assert right_shift((1 << 15) - 1) == 1
    assert right_shift(1 << 15) == 3
    assert right_shift(3 << 30) == 19
    for trace in (1 << 13, 12345678, 98765432, (3 << 30) - 1):
        assert (1 << 12) <= trace >> right_shift(trace) < (1 << 14)
    report("packing, indices and exponent: ok")


def test_output_format(report):
    model = NiceModel()
    beats = send(model, Stimulus(3).block(48, 0.00002), 1, 5)
    assert len(beats) == 8
    assert [last for _, last, _ in beats] == [0] * 7 + [1]
    assert len({user for _, _, user in beats}) == 1
    info = fields(beats[0][2])
    assert info["index"] == 5 and info["carrier"] == 1
    assert info["exponent"] == model.last["exponent"] < 0
    assert info["cold"] == 1 and info["restart"] == 0
    assert info["iterations"] == model.last["iterations"]
    assert [unpack_row(tdata) for tdata, _, _ in beats] == model.last["X"]
    assert model.completed == 1
    report(f"output format: ok (exponent {info['exponent']})")


def test_extreme_inputs(report):
    model = NiceModel()
    model.write_config(load=0, cap=8)

    # drive every port at full scale
    full = [[(-32768, -32768)] * 8 for _ in range(48)]
    send(model, full, 0, 0)
    assert model.last["trace"] == 3 << 30 and model.last["exponent"] == 10
    send(model, full[:12], 1, 68)
    assert model.last["trace"] == 3 << 30

    # drive zeros with no load
    send(model, [[(0, 0)] * 8 for _ in range(48)], 0, 0)
    assert model.last["trace"] == 0 and model.last["exponent"] == -8
    assert model.last["X"][0][0] == (32767, 0) and not model.last["converged"]
    report("extreme inputs: full scale and zero stay in range: ok")


# check convergence

def test_white_noise_converges_to_inverse_root(report):
    worst = 0.0
    for seed in range(4):
        model = NiceModel()
        model.write_config(cap=8, threshold=0x40)
        send(model, Stimulus(seed).block(48, 0.003), 0, 0)
        last = model.last
        assert last["first"] and last["converged"]
        reference = inverse_root(to_array(last["Rp"], 8192))
        error = numpy.abs(to_array(last["X"], 2048) - reference).max()
        worst = max(worst, error)

    # allow four least significant bits of Q4.11
    assert worst < 4 / 2048
    report(f"white noise: largest error against R'^-1/2 is {worst * 2048:.1f} LSB")


def test_stationary_white_noise_warm_start(report):
    model = NiceModel()
    model.write_config(cap=8)
    stimulus = Stimulus(11)
    checks = []
    for index in range(24):
        send(model, stimulus.block(48, 0.003), 0, index)
        if index == 0:
            model.write_config(cap=3)
            continue
        assert not model.last["first"] and not model.last["restart"]
        assert model.last["converged"]
        checks.append(model.last["checks"])
    assert max(checks) <= 2
    report(f"stationary white noise at reset registers: checks per RBG {sorted(set(checks))}")


def test_last_rbg_weighting(report):
    elements = Stimulus(5).block(12, 0.01)

    short = NiceModel()
    short_beats = send(short, elements, 0, 68)
    repeated = NiceModel()
    repeated_beats = send(repeated, elements * 4, 0, 0)

    assert len(short_beats) == 8
    assert short.last["first"] and repeated.last["first"]
    assert short.last["R"] == repeated.last["R"]
    assert short_beats == [(tdata, last, user + 68) for tdata, last, user in repeated_beats]
    report("RBG 68 matches four repeats of its 12 elements: ok")


def test_first_rbg_rule(report):
    model = NiceModel()
    stimulus = Stimulus(7)

    def first_of(carrier, index):
        send(model, stimulus.block(48 if index != 68 else 12, 0.003), carrier, index)
        return model.last["first"]

    # start at index zero
    assert first_of(0, 0)
    assert not first_of(0, 1)
    assert first_of(0, 0)
    assert not first_of(0, 1)

    # break on an index gap
    assert first_of(1, 1)
    assert not first_of(1, 2)
    assert first_of(0, 3)
    assert not first_of(1, 3)
    assert not first_of(0, 4)

    # drop on the same carrier
    send_raw(model, stimulus.block(10, 0.003), 5, last_at=9)
    assert model.dropped == 1
    assert first_of(0, 5)

    # drop on the other carrier
    send_raw(model, stimulus.block(10, 0.003), (1 << 7) | 4, last_at=9)
    assert not first_of(0, 6)
    assert first_of(1, 4)

    # reset the core
    assert not first_of(1, 5)
    model.core_reset()
    assert first_of(1, 6)
    assert first_of(0, 7)
    assert not first_of(0, 8)

    # report the rule in the cold flag
    beats = send(model, stimulus.block(48, 0.003), 0, 10)
    assert model.last["first"] and fields(beats[0][2])["cold"] == 1
    beats = send(model, stimulus.block(48, 0.003), 0, 11)
    assert not model.last["first"] and fields(beats[0][2])["cold"] == 0
    report("first RBG rule: index 0, gap, drop and core reset: ok")


def test_warm_start_rescale_on_power_steps(report):
    # Keep the load small, because it stays fixed in the scaled domain and would move R'X0^2 by
    # itself when the exponent changes.
    model = NiceModel()
    model.write_config(smooth=2, load=0x80, threshold=0x100, cap=8)
    stimulus = Stimulus(21)
    powers = [0.0015] * 8 + [0.006] * 12 + [0.0015] * 12
    steps = []
    previous = None
    for index, power in enumerate(powers):
        send(model, stimulus.block(48, power), 0, index)
        if index == 0:
            model.write_config(cap=3)
        last = model.last
        if previous is not None and last["exponent"] != previous["exponent"]:
            change = last["exponent"] - previous["exponent"]
            assert abs(change) == 2
            assert not last["first"] and not last["restart"]
            assert last["X0"] == rescale(previous["X"], change // 2)
            assert last["converged"] and last["iterations"] <= 3

            # compare with an unshifted start
            scaled = to_array(last["Rp"], 8192)
            old_start = to_array(previous["X"], 2048)
            new_start = to_array(last["X0"], 2048)
            unshifted = largest_eigenvalue(scaled @ old_start @ old_start)
            shifted = largest_eigenvalue(scaled @ new_start @ new_start)
            steps.append((index, change, last["checks"], unshifted, shifted))
        previous = last
    assert [change for _, change, _, _, _ in steps] == [2, -2]
    for index, change, checks, unshifted, shifted in steps:
        report(f"power step: RBG {index} exponent {change:+d}, R'X0^2 largest eigenvalue "
               f"{unshifted:.2f} unshifted, {shifted:.2f} shifted, converged in {checks} checks")


def test_stability_boundary(report):
    stimulus = Stimulus(31)
    steering = stimulus.phases()
    noise_power = 0.0015
    blocks = [stimulus.block(48, noise_power, noise_power * 10 ** 0.9, steering) for _ in range(2)]

    def run(load):
        model = NiceModel()
        model.write_config(load=load, threshold=0x100, cap=8)
        send(model, blocks[0], 0, 0)
        model.write_config(cap=3)
        send(model, blocks[1], 0, 1)
        return model.last

    # run with a small load
    small = run(0x80)
    scaled = to_array(small["Rs"], 1 << (small["h"] + 13))
    largest = numpy.linalg.eigvalsh(scaled)[-1]
    values = numpy.linalg.eigvalsh(to_array(small["Rp"], 8192))
    assert values[-1] / values[0] > 9
    assert not small["first"] and not small["restart"]
    assert small["iterations"] == 3 and not small["converged"]
    deviations = small["deviations"]
    assert deviations[0] < deviations[1] < deviations[2]
    report(f"stability: load 0x080, ratio {values[-1] / values[0]:.1f}, deviations {deviations}, "
           "stops at the cap")

    # load one eighth of the largest eigenvalue
    load = math.ceil(largest * 8192 / 8)
    large = run(load)
    values = numpy.linalg.eigvalsh(to_array(large["Rp"], 8192))
    assert values[-1] / values[0] < 9
    assert not large["first"] and not large["restart"]
    assert large["converged"] and large["iterations"] <= 3
    report(f"stability: load {load:#05x}, ratio {values[-1] / values[0]:.1f}, deviations "
           f"{large['deviations']}, converged")


def test_restart_from_identity(report):
    model = NiceModel()
    model.write_config(smooth=0, load=0x80, threshold=0x100, cap=8)
    stimulus = Stimulus(41)
    noise_power = 0.0015

    send(model, stimulus.block(48, noise_power), 0, 0)
    assert model.last["converged"]

    # add an interferer equal on all ports
    beats = send(model, stimulus.block(48, noise_power, noise_power * 7 / 8, [1] * 8), 0, 1)
    last = model.last
    start = to_array(last["Rp"], 8192) @ numpy.linalg.matrix_power(to_array(last["X0"], 2048), 2)
    eigenvalue = largest_eigenvalue(start)
    assert eigenvalue > 6
    assert last["row_sums"][0] >= 24576
    assert last["restart"] and last["cold"] and not last["first"]
    assert last["converged"]
    info = fields(beats[0][2])
    assert info["restart"] == 1 and info["cold"] == 1 and info["converged"] == 1

    # iterate without the row-sum test
    unchecked = iterate(last["Rp"], last["X0"], False, 8, 0x100)
    assert not unchecked["converged"] and max(unchecked["deviations"]) >= 32767
    report(f"restart: R'X0^2 largest eigenvalue {eigenvalue:.2f}, restarted and converged after "
           f"{last['iterations']} updates")


# check stream faults

def test_early_tlast(report):
    model = NiceModel()
    stimulus = Stimulus(51)
    send(model, stimulus.block(48, 0.003), 0, 0)
    assert send_raw(model, stimulus.block(47, 0.003), 1, last_at=46) == []
    assert model.dropped == 1

    # start a new RBG on the next beat
    assert len(send_raw(model, stimulus.block(1, 0.003), 1, last_at=None)) == 0
    assert model.dropped == 1
    beats = send_raw(model, stimulus.block(47, 0.003), 1, last_at=46)
    assert len(beats) == 8 and model.last["first"]
    assert model.completed == 2
    report("early tlast: dropped, next beat starts an RBG: ok")


def test_late_tlast(report):
    model = NiceModel()
    stimulus = Stimulus(52)
    assert send_raw(model, stimulus.block(49, 0.003), 0, last_at=48) == []
    assert model.dropped == 1 and model.completed == 0
    assert len(send(model, stimulus.block(48, 0.003), 0, 1)) == 8
    assert model.last["first"]
    report("late tlast: dropped, discarded through tlast: ok")


def test_missing_tlast(report):
    model = NiceModel()
    stimulus = Stimulus(53)
    assert send_raw(model, stimulus.block(48, 0.003), 0, last_at=None) == []
    assert send(model, stimulus.block(48, 0.003), 1, 0) == []
    assert model.dropped == 1 and model.completed == 0

    # see the gap on carrier 1
    assert len(send(model, stimulus.block(48, 0.003), 1, 1)) == 8
    assert model.last["first"]
    report("missing tlast: next RBG lost without count: ok")


def test_index_above_limit(report):
    model = NiceModel()
    stimulus = Stimulus(54)
    assert send(model, stimulus.block(48, 0.003), 0, 69) == []
    assert send_raw(model, stimulus.block(1, 0.003), 127, last_at=0) == []
    assert model.dropped == 2 and model.completed == 0
    assert len(send(model, stimulus.block(12, 0.003), 0, 68)) == 8
    report("index 69 and 127: dropped through tlast: ok")


def test_tuser_change(report):
    model = NiceModel()
    stimulus = Stimulus(55)
    send(model, stimulus.block(48, 0.003), 0, 0)
    send(model, stimulus.block(48, 0.003), 1, 0)

    # change carrier at beat 20
    beats = send_raw(model, stimulus.block(20, 0.003), (1 << 7) | 1, last_at=None)
    beats += send_raw(model, stimulus.block(28, 0.003), 1, last_at=27)
    assert beats == [] and model.dropped == 1

    # mark only the first carrier
    send(model, stimulus.block(48, 0.003), 0, 1)
    assert not model.last["first"]
    send(model, stimulus.block(48, 0.003), 1, 1)
    assert model.last["first"]

    # end on a changed tlast beat
    send_raw(model, stimulus.block(47, 0.003), 2, last_at=None)
    send_raw(model, stimulus.block(1, 0.003), 3, last_at=0)
    assert model.dropped == 2
    assert len(send(model, stimulus.block(48, 0.003), 0, 4)) == 8
    report("tuser change: dropped, carrier of the first beat marked: ok")


# check registers and resets

def test_cap_zero(report):
    model = NiceModel()
    model.write_config(cap=0)
    stimulus = Stimulus(61)
    beats = send(model, stimulus.block(48, 0.003), 0, 0)
    assert model.last["products"] == 0
    assert [unpack_row(tdata) for tdata, _, _ in beats] == [
        [(2048 if i == j else 0, 0) for j in range(8)] for i in range(8)]

    # pass a warm start through
    model.write_config(cap=8)
    send(model, stimulus.block(48, 0.003), 0, 1)
    model.write_config(cap=0)
    stored = model.last["X"]
    beats = send(model, stimulus.block(48, 0.003), 0, 2)
    info = fields(beats[0][2])
    assert model.last["products"] == 0 and info["iterations"] == 0 and info["converged"] == 0
    assert info["cold"] == 0
    assert model.last["X"] == model.last["X0"] == stored
    report("cap 0: X0 out with no product: ok")


def test_threshold_zero(report):
    model = NiceModel()
    model.write_config(threshold=0, cap=8)
    send(model, Stimulus(62).block(48, 0.003), 0, 0)
    assert not model.last["converged"]
    assert model.last["iterations"] == 8 and model.last["products"] == 24
    report("threshold 0: runs to the cap: ok")


def test_configuration_writes(report):
    model = NiceModel()
    assert model.config == RESET_CONFIG
    model.write_config(smooth=0x12, load=0x1234, threshold=0x12345, cap=15)
    assert model.config == {"smooth": 2, "load": 0x234, "threshold": 0x2345, "cap": 8}
    model.write_config(cap=0x13)
    assert model.config["cap"] == 3
    model.write_config(cap=9)
    assert model.config["cap"] == 8
    model.write_config(smooth=5)
    assert model.config["load"] == 0x234
    model.apb_reset()
    assert model.config == RESET_CONFIG
    report("configuration masks, cap limit and APB reset: ok")


def test_core_reset(report):
    model = NiceModel()
    model.write_config(load=0x300)
    stimulus = Stimulus(63)
    send(model, stimulus.block(48, 0.003), 0, 0)
    send_raw(model, stimulus.block(5, 0.003), 1, last_at=4)
    assert model.completed == 1 and model.dropped == 1

    # drop a partial RBG
    send_raw(model, stimulus.block(20, 0.003), 1, last_at=None)
    model.core_reset()
    assert model.completed == 0 and model.dropped == 0 and model.status() == 0
    assert model.config["load"] == 0x300
    assert len(send(model, stimulus.block(48, 0.003), 0, 1)) == 8
    assert model.last["first"]

    # forget a discard
    send_raw(model, stimulus.block(48, 0.003), 2, last_at=None)
    assert model.dropped == 1
    model.core_reset()
    assert len(send(model, stimulus.block(48, 0.003), 0, 3)) == 8
    assert model.last["first"] and model.status() == 1
    report("core reset: parser idle, carriers invalid, counters cleared: ok")


def test_status_counters(report):
    model = NiceModel()
    model.completed = 0x1FFFF
    model.dropped = 300
    assert model.status() == 0x00FFFFFF
    report("status wraps and saturates: ok")


# check schedule estimate

def test_cycle_estimate(report):
    capped = ["square", "check", "update"] * 3
    targets = {2: 3310, 3: 2300, 4: 1760, 6: 1220}
    schedule = {2: 3347, 3: 2332, 4: 1783, 5: 1518, 6: 1283}
    for lanes, measured in schedule.items():
        estimate = cycles(lanes, 48, False, capped)
        assert estimate == measured
        if lanes in targets:
            assert abs(estimate - targets[lanes]) <= 0.15 * targets[lanes]
        report(f"cycles: LANES {lanes}, cap 3, formula {estimate}, sequencer {measured}")
    assert cycles(4, 48, False, capped) <= 1812
    assert cycles(4, 48, True, capped) == cycles(4, 48, False, capped) - 16
    assert cycles(4, 12, False, capped) < cycles(4, 48, False, capped)
    restarted = ["square", "check", "abandon", "restart"] + capped
    assert cycles(4, 48, False, restarted) > cycles(4, 48, False, capped)
