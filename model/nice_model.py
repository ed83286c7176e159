# Blackthorn-NICE reference model

RESET_CONFIG = {"smooth": 2, "load": 0x200, "threshold": 0x100, "cap": 3}

CONFIG_BITS = {"smooth": 4, "load": 12, "threshold": 16, "cap": 4}
CAP_LIMIT = 8

PORTS = 8
FULL_LENGTH = 48
LAST_INDEX = 68
LAST_LENGTH = 12

ACCUMULATOR_BITS = 40
FORMATION_LIMIT = 1 << 37
WIDE_BITS = 32
WIDE_SHIFT = 8
DIFFERENCE_BITS = 33
TRACE_BITS = 32
ENTRY_BITS = 16

ONE_X = 2048
ONE_P = 8192
THREE_P = 24576
RESTART_ROW_SUM = 24576

SQUARE_SHIFT = 12
CHECK_SHIFT = 10
UPDATE_SHIFT = 13

UPPER = [(i, j) for i in range(PORTS) for j in range(i, PORTS)]


def flat_index(i, j):
    return 8 * i - i * (i - 1) // 2 + (j - i)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def round_half_up(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits=ENTRY_BITS):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_elements(elements):
    elements = list(elements)
    assert len(elements) == PORTS
    word = 0
    for port, (real, imag) in enumerate(elements):
        field = (real & 0xFFFF) | ((imag & 0xFFFF) << 16)
        word |= field << (32 * port)
    return word


def unpack_row(tdata):
    row = []
    for port in range(PORTS):
        field = (tdata >> (32 * port)) & 0xFFFFFFFF
        row.append((to_signed(field, 16), to_signed(field >> 16, 16)))
    return row


def identity(one):
    return [[(one if i == j else 0, 0) for j in range(PORTS)] for i in range(PORTS)]


def hermitian(wide):
    matrix = []
    for i in range(PORTS):
        row = []
        for j in range(PORTS):
            if j >= i:
                row.append(wide[flat_index(i, j)])
            else:
                real, imag = wide[flat_index(j, i)]
                row.append((real, -imag))
        matrix.append(row)
    return matrix


def form_covariance(elements):
    n = len(elements)
    assert n in (FULL_LENGTH, LAST_LENGTH)
    weight = FULL_LENGTH // n
    wide = []
    for i, j in UPPER:
        real = 0
        imag = 0
        for element in elements:
            first_real, first_imag = element[i]
            second_real, second_imag = element[j]
            real += first_real * second_real + first_imag * second_imag
            imag += first_imag * second_real - first_real * second_imag
        assert abs(real) < FORMATION_LIMIT and abs(imag) < FORMATION_LIMIT
        entry = (round_half_up(weight * real, WIDE_SHIFT), round_half_up(weight * imag, WIDE_SHIFT))
        assert fits(entry[0], WIDE_BITS) and fits(entry[1], WIDE_BITS)
        if i == j:
            assert entry[0] >= 0 and entry[1] == 0
        wide.append(entry)
    return wide


def smooth(state, new, shift):
    if shift == 0:
        return list(new)
    result = []
    for (old_real, old_imag), (new_real, new_imag) in zip(state, new):
        step_real = new_real - old_real
        step_imag = new_imag - old_imag
        assert fits(step_real, DIFFERENCE_BITS) and fits(step_imag, DIFFERENCE_BITS)
        entry = (old_real + round_half_up(step_real, shift), old_imag + round_half_up(step_imag, shift))
        assert fits(entry[0], WIDE_BITS) and fits(entry[1], WIDE_BITS)
        result.append(entry)
    return result


def trace_of(wide):
    trace = sum(wide[flat_index(i, i)][0] for i in range(PORTS))
    assert 0 <= trace < (1 << TRACE_BITS)
    return trace


def right_shift(trace):
    if trace == 0:
        return 1
    top = trace.bit_length() - 1
    shift = top - 12 if (top - 12) % 2 else top - 13
    return max(shift, 1)


def scale(wide, shift, load):
    rounded = [(round_half_up(real, shift), round_half_up(imag, shift)) for real, imag in wide]
    matrix = hermitian(rounded)
    for i in range(PORTS):
        real, imag = matrix[i][i]
        matrix[i][i] = (real + load, imag)
    for row in matrix:
        for real, imag in row:
            assert fits(real, ENTRY_BITS) and fits(imag, ENTRY_BITS)
    return matrix


def multiply(left, right, shift):
    product = []
    for i in range(PORTS):
        row = []
        for j in range(PORTS):
            real = 0
            imag = 0
            for k in range(PORTS):
                left_real, left_imag = left[i][k]
                right_real, right_imag = right[k][j]
                real += left_real * right_real - left_imag * right_imag
                imag += left_imag * right_real + left_real * right_imag
            assert fits(real, ACCUMULATOR_BITS) and fits(imag, ACCUMULATOR_BITS)
            row.append((saturate(round_half_up(real, shift)), saturate(round_half_up(imag, shift))))
        product.append(row)
    return product


def post_check(product):
    deviation = 0
    largest_row_sum = 0
    update = []
    for i in range(PORTS):
        row_sum = 0
        row = []
        for j in range(PORTS):
            real, imag = product[i][j]
            diagonal = i == j
            deviation = max(deviation, abs((ONE_P if diagonal else 0) - real), abs(imag))
            entry = (round_half_up((THREE_P if diagonal else 0) - real, 1), round_half_up(-imag, 1))
            assert fits(entry[0], ENTRY_BITS) and fits(entry[1], ENTRY_BITS)
            row.append(entry)
            row_sum += abs(real) + abs(imag)
        largest_row_sum = max(largest_row_sum, row_sum)
        update.append(row)
    return deviation, update, largest_row_sum


def rescale(matrix, steps):
    if steps > 0:
        return [[(saturate(real << steps), saturate(imag << steps)) for real, imag in row]
                for row in matrix]
    if steps < 0:
        return [[(round_half_up(real, -steps), round_half_up(imag, -steps)) for real, imag in row]
                for row in matrix]
    return [list(row) for row in matrix]


def iterate(scaled, start, warm, cap, threshold):
    x = start
    updates = 0
    products = 0
    checks = 0
    restart = False
    converged = False
    deviations = []
    row_sums = []
    path = []
    while updates < cap:
        while True:
            square = multiply(x, x, SQUARE_SHIFT)
            check = multiply(scaled, square, CHECK_SHIFT)
            products += 2
            checks += 1
            deviation, update, row_sum = post_check(check)
            deviations.append(deviation)
            row_sums.append(row_sum)
            path += ["square", "check"]

            # restart a failing warm start
            if warm and checks == 1 and row_sum >= RESTART_ROW_SUM:
                x = identity(ONE_X)
                restart = True
                path += ["abandon", "restart"]
                continue
            break

        if deviation < threshold:
            converged = True
            path.append("abandon")
            break

        x = multiply(x, update, UPDATE_SHIFT)
        products += 1
        updates += 1
        path.append("update")
    return {
        "X": x,
        "iterations": updates,
        "converged": converged,
        "restart": restart,
        "products": products,
        "checks": checks,
        "deviations": deviations,
        "row_sums": row_sums,
        "path": path,
    }


class CarrierState:
    def __init__(self):
        self.valid = False
        self.index = 0
        self.dropped = False
        self.smoothed = None
        self.whitening = None
        self.shift = 0


class NiceModel:
    def __init__(self, lanes: int = 4):
        assert 2 <= lanes <= 6
        self.lanes = lanes
        self.config = dict(RESET_CONFIG)
        self.core_reset()

    def write_config(self, smooth=None, load=None, threshold=None, cap=None):
        values = {"smooth": smooth, "load": load, "threshold": threshold, "cap": cap}
        for name, value in values.items():
            if value is None:
                continue
            value &= (1 << CONFIG_BITS[name]) - 1
            if name == "cap":
                value = min(value, CAP_LIMIT)
            self.config[name] = value

    def apb_reset(self):
        self.config = dict(RESET_CONFIG)

    def core_reset(self):
        self.carriers = [CarrierState(), CarrierState()]
        self.completed = 0
        self.dropped = 0
        self.last = {}
        self._beats = []
        self._first_user = 0
        self._length = 0
        self._discarding = False

    def status(self):
        return (self.completed & 0xFFFF) | (min(self.dropped, 255) << 16)

    def push(self, tdata: int, tlast: int, tuser: int) -> list[tuple[int, int, int]]:
        tdata &= (1 << 256) - 1
        tlast &= 1
        tuser &= 0xFF

        # discard through tlast
        if self._discarding:
            if tlast:
                self._discarding = False
            return []

        # open an RBG
        if not self._beats:
            carrier = tuser >> 7
            index = tuser & 0x7F
            if index > LAST_INDEX:
                self._drop(carrier)
                self._discarding = not tlast
                return []
            self._first_user = tuser
            self._length = LAST_LENGTH if index == LAST_INDEX else FULL_LENGTH
            self._beats = [unpack_row(tdata)]
            if tlast:
                self._drop(carrier)
            return []

        # check later beats
        carrier = self._first_user >> 7
        if tuser != self._first_user:
            self._drop(carrier)
            self._discarding = not tlast
            return []
        self._beats.append(unpack_row(tdata))
        if len(self._beats) < self._length:
            if tlast:
                self._drop(carrier)
            return []
        if not tlast:
            self._drop(carrier)
            self._discarding = True
            return []

        # process a complete RBG
        elements = self._beats
        self._beats = []
        return self._process(carrier, self._first_user & 0x7F, elements)

    def _drop(self, carrier):
        self.dropped += 1
        self.carriers[carrier].dropped = True
        self._beats = []

    def _process(self, carrier, index, elements):
        config = dict(self.config)
        state = self.carriers[carrier]
        first = index == 0 or not state.valid or index != state.index + 1 or state.dropped

        # form and smooth covariance
        covariance = form_covariance(elements)
        if first:
            smoothed = list(covariance)
        else:
            smoothed = smooth(state.smoothed, covariance, config["smooth"])

        # pick exponent and scale
        trace = trace_of(smoothed)
        shift = right_shift(trace)
        exponent = shift - 9
        assert shift % 2 == 1 and -8 <= exponent <= 10
        scaled = scale(smoothed, shift, config["load"])

        # choose start matrix
        if first:
            start = identity(ONE_X)
        else:
            start = rescale(state.whitening, (shift - state.shift) // 2)

        result = iterate(scaled, start, not first, config["cap"], config["threshold"])
        whitening = result["X"]
        cold = first or result["restart"]

        # store warm start
        state.valid = True
        state.index = index
        state.dropped = False
        state.smoothed = smoothed
        state.whitening = whitening
        state.shift = shift
        self.completed += 1

        self.last = {
            "carrier": carrier,
            "index": index,
            "first": first,
            "cold": cold,
            "restart": result["restart"],
            "converged": result["converged"],
            "iterations": result["iterations"],
            "products": result["products"],
            "checks": result["checks"],
            "deviations": result["deviations"],
            "row_sums": result["row_sums"],
            "trace": trace,
            "h": shift,
            "exponent": exponent,
            "config": config,
            "path": result["path"],
            "cycles": cycles(self.lanes, len(elements), first, result["path"]),
            "R_upper": covariance,
            "Rs_upper": smoothed,
            "R": hermitian(covariance),
            "Rs": hermitian(smoothed),
            "Rp": scaled,
            "X0": start,
            "X": whitening,
        }

        # build output beats
        user = (index | (carrier << 7) | ((exponent & 0x1F) << 8) | (result["iterations"] << 13)
                | (int(result["converged"]) << 17) | (int(cold) << 18) | (int(result["restart"]) << 19))
        beats = []
        for row in range(PORTS):
            beats.append((pack_elements(whitening[row]), int(row == PORTS - 1), user))
        return beats


def ceiling_divide(numerator, denominator):
    return -(-numerator // denominator)


# schedule of one RBG, cycle by cycle as the sequencer issues it

def cycles(lanes: int, n: int, first: bool, path: list[str]) -> int:
    passes_r = ceiling_divide(36, lanes)
    passes = ceiling_divide(64, lanes)
    last_r = 35 - lanes * (passes_r - 1)
    last = 63 - lanes * (passes - 1)
    skew = 1 if lanes >= 5 else 0

    # formation, its drain and the smoothing
    total = passes_r * n + 12 + last_r
    total += (9 if first else 14) + 7

    # scaling and the start
    total += 40 + 6
    total += 8 if first else 19

    # products in issue order
    previous = None
    for step in path:
        if step == "square":
            total += 8 * passes + (4 + last + skew if previous == "update" else 0)
        elif step == "check":
            total += 8 * passes + 4 + last
        elif step == "update":
            total += 8 * passes + 7 + last
        elif step == "abandon":
            total += 15 + last
        elif step == "restart":
            total += 8
        previous = step

    # Wait for the last update's rows before the output.
    wait = 11 + last if previous == "update" else 0
    total += 2 * ceiling_divide(wait, 2) + 18 + 1
    return total
