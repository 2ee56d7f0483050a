# Gladewater-SEA reference model

import math

# Register map
WINDOW_NEXT = 0x000
WINDOW_ACTIVE = 0x001
SWAP = 0x002
PROFILE_SUM = 0x003
STATUS = 0x004
REVISION = 0x005
LIMIT_BASE = 0x008
PROFILE_BASE = 0x100
PROFILE_WORDS = 256

LIMIT_RESET = [0x8000, 0x7FFF, 0xFFFF] * 3
RELEASE = 0x0300

# STATUS bits
ACTIVE = 1 << 0
SWAP_BUSY = 1 << 1
NEXT_LOADED = 1 << 2
FIELD_OPEN = 1 << 3
SWAP_REFUSED = 1 << 8
FIELD_RESTART = 1 << 9
END_OUTSIDE = 1 << 10
OUTSIDE = 1 << 11
LOCKED_WRITE = 1 << 12
LIMIT = 1 << 13
STICKY_BITS = SWAP_REFUSED | FIELD_RESTART | END_OUTSIDE | OUTSIDE | LOCKED_WRITE | LIMIT

# Record kinds in res_data[95:94]
KIND_POINT = 0
KIND_SUMMARY_FIRST = 1
KIND_SUMMARY_SECOND = 2

# Window and arithmetic
WINDOW_MIN = 65
WINDOW_MAX = 496
PROFILE_TOTAL = 65536
ERROR_MIN = -8192
ERROR_MAX = 8191
COUNT_MAX = (1 << 24) - 1
FLAGGED_MAX = 63


class ModelError(Exception):
    pass


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def record_kind(word):
    return (word >> 94) & 3


def profile_word(weight_even, weight_odd):
    return (weight_even & 0x3FF) | ((weight_odd & 0x3FF) << 16)


def profile_weights(words, length):
    weights = []
    for tap in range(length):
        word = words[tap >> 1]
        if word is None:
            raise ModelError("profile word %d was never written" % (tap >> 1))
        weights.append((word >> 16) & 0x3FF if tap & 1 else word & 0x3FF)
    return weights


def axis_moments(weights, history, axis):
    # history[0] is the newest sample, so history[k] is tap k
    sum1 = 0
    sum2 = 0
    for tap, weight in enumerate(weights):
        if tap >= len(history):
            break
        error = history[tap][axis]
        sum1 += weight * error
        sum2 += weight * error * error
    average = (sum1 + 32768) >> 16
    moment2 = (sum2 + 32768) >> 16
    deviation = math.isqrt(max(0, moment2 - average * average))
    return average, deviation


class FieldStats:
    def __init__(self):
        self.count = 0
        self.ma_min = [0, 0, 0]
        self.ma_max = [0, 0, 0]
        self.msd_max = [0, 0, 0]
        self.flags = 0
        self.flagged = 0

    def add(self, averages, deviations, limits):
        point_flags = 0
        for axis in range(3):
            average = averages[axis]
            deviation = deviations[axis]
            if self.count == 0:
                self.ma_min[axis] = average
                self.ma_max[axis] = average
                self.msd_max[axis] = deviation
            else:
                self.ma_min[axis] = min(self.ma_min[axis], average)
                self.ma_max[axis] = max(self.ma_max[axis], average)
                self.msd_max[axis] = max(self.msd_max[axis], deviation)
            low = signed16(limits[3 * axis])
            high = signed16(limits[3 * axis + 1])
            msd_high = limits[3 * axis + 2] & 0xFFFF
            if average < low:
                point_flags |= 1 << (3 * axis)
            if average > high:
                point_flags |= 2 << (3 * axis)
            if deviation > msd_high:
                point_flags |= 4 << (3 * axis)

        # Count the point from the same flags that the summary takes, so both see one set of limits
        self.flags |= point_flags
        if point_flags:
            self.flagged = min(self.flagged + 1, FLAGGED_MAX)
        self.count = min(self.count + 1, COUNT_MAX)

    def words(self, restart):
        first = 0
        for axis in range(3):
            first |= (self.ma_min[axis] & 0xFFFF) << (32 * axis)
        first |= (self.ma_max[0] & 0xFFFF) << 16
        first |= (self.ma_max[1] & 0xFFFF) << 48
        first |= (self.ma_max[2] & 0x3FFF) << 80
        first |= KIND_SUMMARY_FIRST << 94
        second = 0
        for axis in range(3):
            second |= (self.msd_max[axis] & 0xFFFF) << (16 * axis)
        second |= self.flags << 48
        if restart:
            second |= 1 << 57
        second |= self.flagged << 58
        second |= self.count << 64
        second |= KIND_SUMMARY_SECOND << 94
        return [first, second]


class SeaModel:

    def __init__(self):
        self.banks = [[None] * PROFILE_WORDS, [None] * PROFILE_WORDS]
        self.reset_core()

    # Resets

    def reset_core(self):
        # Bank contents survive, but which bank is next after a reset is not specified.
        self.banks = [[None] * PROFILE_WORDS, [None] * PROFILE_WORDS]
        self.next_bank = 0
        self.active_weights = None
        self.window_next = 0
        self.window_active = 0
        self.profile_sum = 0
        self.limits = list(LIMIT_RESET)
        self.sticky = 0
        self.next_loaded = False
        self.check_running = False
        self.swap_pending = False
        self.field_open = False
        self.field = None
        self.history = []

    # Register port

    def swap_busy(self):
        return self.check_running or self.swap_pending

    def status(self):
        value = self.sticky
        if self.active_weights is not None:
            value |= ACTIVE
        if self.swap_busy():
            value |= SWAP_BUSY
        if self.next_loaded:
            value |= NEXT_LOADED
        if self.field_open:
            value |= FIELD_OPEN
        return value

    def read(self, address):
        address &= 0xFFF
        if address == WINDOW_NEXT:
            return self.window_next
        if address == WINDOW_ACTIVE:
            return self.window_active
        if address == PROFILE_SUM:
            return self.profile_sum
        if address == STATUS:
            return self.status()
        if address == REVISION:
            return RELEASE
        if LIMIT_BASE <= address < LIMIT_BASE + 9:
            return self.limits[address - LIMIT_BASE]
        if PROFILE_BASE <= address < PROFILE_BASE + PROFILE_WORDS:
            return self.banks[self.next_bank][address - PROFILE_BASE]
        return 0

    def write(self, address, data):
        address &= 0xFFF
        data &= 0xFFFFFFFF
        if address == WINDOW_NEXT:
            if self.swap_busy():
                self.sticky |= LOCKED_WRITE
            else:
                self.window_next = data & 0x1FF
        elif address == SWAP:
            if data & 1:
                self._request_swap()
        elif address == STATUS:
            self.sticky &= ~(data & STICKY_BITS)
        elif LIMIT_BASE <= address < LIMIT_BASE + 9:
            self.limits[address - LIMIT_BASE] = data & 0xFFFF
        elif PROFILE_BASE <= address < PROFILE_BASE + PROFILE_WORDS:
            if self.swap_busy():
                self.sticky |= LOCKED_WRITE
            else:
                self.banks[self.next_bank][address - PROFILE_BASE] = data & 0x03FF03FF
                self.next_loaded = True

    def _request_swap(self):
        if self.swap_busy():
            return
        if not self.next_loaded or not WINDOW_MIN <= self.window_next <= WINDOW_MAX:
            self.sticky |= SWAP_REFUSED
            return
        self.check_running = True
        self.swap_window = self.window_next
        self.swap_weights = profile_weights(self.banks[self.next_bank], self.window_next)

    def end_check(self):
        # Call once the block is known to have finished the check, for example after a PROFILE read
        if not self.check_running:
            return
        self.check_running = False
        self.profile_sum = sum(self.swap_weights)
        if self.profile_sum != PROFILE_TOTAL:
            self.sticky |= SWAP_REFUSED
            return
        self.swap_pending = True
        if not self.field_open:
            self._take_swap()

    def _take_swap(self):
        self.active_weights = self.swap_weights
        self.window_active = self.swap_window
        self.next_bank ^= 1
        self.next_loaded = False
        self.swap_pending = False

    # Error stream

    def sample(self, x, y, focus, start=False, end=False):
        for value in (x, y, focus):
            if not ERROR_MIN <= value <= ERROR_MAX:
                raise ModelError("error %d out of range" % value)
        if self.check_running:
            raise ModelError("sample ordered against a running sum check")
        if self.swap_pending and (start or not self.field_open):
            self._take_swap()
        if self.active_weights is None:
            raise ModelError("sample sent while no profile is active")

        words = []
        if start:
            if self.field_open:
                words += self._close_field(restart=True)
                self.sticky |= FIELD_RESTART
            self.field_open = True
            self.field = FieldStats()
            self.history = []
        elif not self.field_open:
            self.sticky |= OUTSIDE
            if end:
                self.sticky |= END_OUTSIDE

        self.history.insert(0, (x, y, focus))
        del self.history[WINDOW_MAX:]
        averages = []
        deviations = []
        point = KIND_POINT << 94
        for axis in range(3):
            average, deviation = axis_moments(self.active_weights, self.history, axis)
            averages.append(average)
            deviations.append(deviation)
            point |= ((average & 0xFFFF) | (deviation << 16)) << (32 * axis)
        words.append(point)

        if self.field_open:
            self.field.add(averages, deviations, self.limits)
            if end:
                words += self._close_field(restart=False)
        return words

    def _close_field(self, restart):
        words = self.field.words(restart)
        if self.field.flags:
            self.sticky |= LIMIT
        self.field_open = False
        self.field = None
        return words

