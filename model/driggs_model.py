import math
from dataclasses import dataclass, field

# PARAMETERS

LANES = 8
DUMP_FRAMES = 1024
NOTCH_LAG = 8
APPLY_LAG = 512
LATENCY = 15
LOG_SLOTS = 32
CAPTURE_WORDS = 256

ID_VALUE = 0x54534301

LAGRANGE_4 = [
    [0, 16384, 0, 0],
    [-5461, -8192, 16384, -2731],
    [8192, -16384, 8192, 0],
    [-2731, 8192, -8192, 2731],
]
LAGRANGE_3 = [
    [0, 16384, 0],
    [-8192, 0, 8192],
    [8192, -16384, 8192],
    [0, 0, 0],
]

# APB register addresses

ADDR_LOG_IQ = 0x0000
ADDR_LOG_DELAY = 0x0400
ADDR_ID = 0x0800
ADDR_CTRL = 0x0804
ADDR_CMD = 0x0808
ADDR_STATUS = 0x080C
ADDR_TUNE_W = 0x0810
ADDR_LOOP_G = 0x0814
ADDR_AMP_THRESH = 0x0818
ADDR_LOG_PTR = 0x081C
ADDR_TUNE_W_ACTIVE = 0x0820
ADDR_LOOP_G_ACTIVE = 0x0824
ADDR_DLY_SHADOW = 0x0840
ADDR_DLY_ACTIVE = 0x0860
ADDR_COEF = 0x1000
ADDR_CAPTURE = 0x2000

CMD_APPLY = 1
CMD_CAPTURE = 2
CMD_TUNE = 4

COMPARE = 1
GUARD_COEF = 0
GUARD_APPLY = 2


# NUMBER FORMATS

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def q15(fraction):
    return sat(int(math.floor(fraction * 32768 + 0.5)), 16)


# PILOT NCO TABLES

QUARTER = [int(math.floor(2047 * math.sin(2 * math.pi * (i + 0.5) / 1024) + 0.5))
           for i in range(256)]


def table_sin(index):
    quadrant = (index >> 8) & 3
    offset = index & 0xFF
    if quadrant == 0:
        return QUARTER[offset]
    if quadrant == 1:
        return QUARTER[255 - offset]
    if quadrant == 2:
        return -QUARTER[offset]
    return -QUARTER[255 - offset]


def table_cos(index):
    return table_sin((index + 256) & 0x3FF)


SIN = [table_sin(j) for j in range(1024)]
COS = [table_cos(j) for j in range(1024)]


def nco_index(phase):
    return (phase >> 14) & 0x3FF


# CORDIC

CORDIC_ANGLES = [int(math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5))
                 for i in range(16)]


def cordic(i_sum, q_sum):
    x = i_sum
    y = -q_sum
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 0x8000
    for step in range(16):
        if y < 0:
            x, y, z = x - (y >> step), y + (x >> step), z - CORDIC_ANGLES[step]
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + CORDIC_ANGLES[step]
        assert fits(x, 25) and fits(y, 25)
    phase = z & 0xFFFF
    amp = (x >> 8) & 0xFFFF
    return phase, amp


# FARROW

def farrow(taps, coef, delay):
    mu = delay & 0x7FFF
    branch = []
    for b in range(4):
        acc = 0
        for t, tap in enumerate(taps):
            acc += coef[b][t] * tap
        value = acc >> 12
        assert fits(value, 20)
        branch.append(value)
    v = branch[3]
    for b in (2, 1, 0):
        v = ((v * mu) >> 15) + branch[b]
    assert fits(v, 24)
    return sat((v + 2) >> 2, 14)


def farrow_taps(stream, n, delay, taps):
    base = n - 1 if delay < 0 else n
    return [stream(base - 1 + t) for t in range(taps)]


# LOOP ESTIMATOR

def loop_measure(psi_lane, psi_ref, gain, d_ref):
    delta = wrap(psi_lane - psi_ref, 16)
    return sat(d_ref - ((gain * delta) >> 9), 16)


def loop_step(d_lane, measured, shift):
    return sat(d_lane + ((measured - d_lane) >> shift), 16)


# SOFTWARE ACCESSES

@dataclass
class Access:
    op: int                 # 0 write, 1 read and compare
    start: int
    end: int
    addr: int
    data: int = 0
    mask: int = 0xFFFFFFFF


@dataclass
class PassRecord:
    dump: int
    i_sum: list
    q_sum: list
    phase: list
    amp: list
    weak: list
    enabled: bool
    committed: bool
    shadow: list


@dataclass
class Result:
    frames: int
    out: list = field(default_factory=list)
    notch: list = field(default_factory=list)
    compare: list = field(default_factory=list)
    applies: list = field(default_factory=list)
    passes: list = field(default_factory=list)
    accesses: list = field(default_factory=list)
    captures: list = field(default_factory=list)


class DriggsModel:
    def __init__(self, taps=4):
        assert taps in (3, 4)
        self.taps = taps
        reset_set = LAGRANGE_4 if taps == 4 else LAGRANGE_3
        self.coef = [[list(row) for row in reset_set] for _ in range(LANES // 2)]

        # top registers
        self.loop_en = 0
        self.hold = 0
        self.shift = 0
        self.tune_w_shadow = 0
        self.loop_g_shadow = 0
        self.amp_thresh = 0
        self.tune_w = 0
        self.loop_g = 0
        self.tune_pending = False
        self.partition_w_shadow = 0
        self.shadow = [0] * LANES
        self.active = [0] * LANES
        self.log_ptr = 0
        self.dump_count = 0
        self.status_weak = [False] * LANES
        self.status_hold = 0
        self.capture_busy_until = -1
        self.log_iq = [0] * 256
        self.log_delay = [0] * 256
        self.capture_sram = [[0] * CAPTURE_WORDS for _ in range(LANES)]

        # lane state
        self.acc = 0
        self.sum_i = [0] * LANES
        self.sum_q = [0] * LANES
        self.held = []

    # REGISTER ACCESS

    def status_word(self, frame):
        word = 0
        if frame <= self.capture_busy_until:
            word |= 1
        if self.tune_pending:
            word |= 2
        if self.status_hold:
            word |= 4
        if self.status_weak[0]:
            word |= 8
        for lane in range(LANES):
            if self.status_weak[lane]:
                word |= 1 << (8 + lane)
        word |= (self.dump_count & 0xFFFF) << 16
        return word

    def read(self, addr, frame):
        addr &= 0x3FFC
        if addr < 0x0400:
            return self.log_iq[addr >> 2]
        if addr < 0x0800:
            return self.log_delay[(addr - 0x0400) >> 2]
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_CTRL:
            return self.loop_en | (self.hold << 1) | (self.shift << 4)
        if addr == ADDR_CMD:
            return 0
        if addr == ADDR_STATUS:
            return self.status_word(frame)
        if addr == ADDR_TUNE_W:
            return self.tune_w_shadow
        if addr == ADDR_LOOP_G:
            return self.loop_g_shadow
        if addr == ADDR_AMP_THRESH:
            return self.amp_thresh
        if addr == ADDR_LOG_PTR:
            return self.log_ptr
        if addr == ADDR_TUNE_W_ACTIVE:
            return self.tune_w
        if addr == ADDR_LOOP_G_ACTIVE:
            return self.loop_g
        if ADDR_DLY_SHADOW <= addr < ADDR_DLY_SHADOW + 32:
            return self.shadow[(addr - ADDR_DLY_SHADOW) >> 2] & 0xFFFF
        if ADDR_DLY_ACTIVE <= addr < ADDR_DLY_ACTIVE + 32:
            return self.active[(addr - ADDR_DLY_ACTIVE) >> 2] & 0xFFFF
        if ADDR_COEF <= addr < ADDR_COEF + 0x400:
            part = (addr - ADDR_COEF) >> 8
            word = ((addr - ADDR_COEF) & 0xFF) >> 2
            branch, tap = word >> 3, word & 7
            if branch < 4 and tap < self.taps:
                return self.coef[part][branch][tap] & 0xFFFF
            return 0
        if ADDR_CAPTURE <= addr < ADDR_CAPTURE + 0x2000:
            lane = (addr - ADDR_CAPTURE) >> 10
            return self.capture_sram[lane][((addr - ADDR_CAPTURE) & 0x3FF) >> 2]
        raise ValueError("read outside the register map: 0x%04x" % addr)

    def write(self, addr, data, frame):
        addr &= 0x3FFC
        if addr < 0x0400:
            self.log_iq[addr >> 2] = data
        elif addr < 0x0800:
            self.log_delay[(addr - 0x0400) >> 2] = data
        elif addr == ADDR_CTRL:
            self.loop_en = data & 1
            self.hold = (data >> 1) & 1
            self.shift = (data >> 4) & 0xF
        elif addr == ADDR_CMD:
            if data & CMD_APPLY:
                self.active = list(self.shadow)
                self.pending_delays.append((frame, list(self.shadow)))
            if data & CMD_CAPTURE and frame > self.capture_busy_until:
                self.capture_busy_until = frame + CAPTURE_WORDS
                self.pending_capture = frame
            if data & CMD_TUNE:
                self.partition_w_shadow = self.tune_w_shadow
                self.tune_pending = True
        elif addr == ADDR_TUNE_W:
            self.tune_w_shadow = data & 0xFFFFFF
        elif addr == ADDR_LOOP_G:
            self.loop_g_shadow = data & 0xFFFF
        elif addr == ADDR_AMP_THRESH:
            self.amp_thresh = data & 0xFFFF
        elif ADDR_DLY_SHADOW <= addr < ADDR_DLY_SHADOW + 32:
            self.shadow[(addr - ADDR_DLY_SHADOW) >> 2] = wrap(data, 16)
        elif ADDR_COEF <= addr < ADDR_COEF + 0x400:
            part = (addr - ADDR_COEF) >> 8
            word = ((addr - ADDR_COEF) & 0xFF) >> 2
            branch, tap = word >> 3, word & 7
            if branch < 4 and tap < self.taps:
                self.coef[part][branch][tap] = wrap(data, 16)
        elif ADDR_CAPTURE <= addr < ADDR_CAPTURE + 0x2000:
            lane = (addr - ADDR_CAPTURE) >> 10
            self.capture_sram[lane][((addr - ADDR_CAPTURE) & 0x3FF) >> 2] = data & 0xFFFF
        elif addr in (ADDR_ID, ADDR_STATUS, ADDR_LOG_PTR, ADDR_TUNE_W_ACTIVE,
                      ADDR_LOOP_G_ACTIVE) or ADDR_DLY_ACTIVE <= addr < ADDR_DLY_ACTIVE + 32:
            pass
        else:
            raise ValueError("write outside the register map: 0x%04x" % addr)

    # DUMP AND LOOP PASS

    def dump(self, block):
        i_sum = [s >> 10 for s in self.sum_i]
        q_sum = [s >> 10 for s in self.sum_q]
        for lane in range(LANES):
            assert fits(self.sum_i[lane], 33) and fits(self.sum_q[lane], 33)
            assert fits(i_sum[lane], 23) and fits(q_sum[lane], 23)
        self.held.append((i_sum, q_sum))
        self.sum_i = [0] * LANES
        self.sum_q = [0] * LANES

        committed = self.tune_pending
        if committed:
            self.tune_w = self.partition_w_shadow
            self.loop_g = self.loop_g_shadow
            self.tune_pending = False
        enabled = bool(self.loop_en) and not self.hold and not committed

        phase = []
        amp = []
        for lane in range(LANES):
            lane_phase, lane_amp = cordic(i_sum[lane], q_sum[lane])
            phase.append(lane_phase)
            amp.append(lane_amp)
        weak = [a < self.amp_thresh for a in amp]

        if enabled and not weak[0]:
            for lane in range(1, LANES):
                if weak[lane]:
                    continue
                measured = loop_measure(phase[lane], phase[0], self.loop_g, self.shadow[0])
                self.shadow[lane] = loop_step(self.shadow[lane], measured, self.shift)

        slot = self.log_ptr
        for lane in range(LANES):
            address = slot * LANES + lane
            self.log_iq[address] = (((i_sum[lane] >> 7) & 0xFFFF) << 16) | ((q_sum[lane] >> 7) & 0xFFFF)
            self.log_delay[address] = (amp[lane] << 16) | (self.shadow[lane] & 0xFFFF)
        self.log_ptr = (self.log_ptr + 1) % LOG_SLOTS
        self.dump_count += 1
        self.status_weak = weak
        self.status_hold = self.hold

        if enabled:
            self.auto_apply.append(DUMP_FRAMES * (block + 1) + APPLY_LAG)

        return PassRecord(block, i_sum, q_sum, phase, amp, weak, enabled, committed,
                          list(self.shadow))

    # RUN

    def run(self, samples, accesses, guard=16):
        frames = len(samples)
        result = Result(frames)
        stream = [0] * (LANES * (frames + 1))
        self.pending_delays = []
        self.auto_apply = []
        self.pending_capture = None
        coef_schedule = []
        out_delay = [0] * LANES
        out_coef = [[list(row) for row in part] for part in self.coef]
        masked = []

        order = sorted(range(len(accesses)), key=lambda i: accesses[i].start)
        assert order == list(range(len(accesses))), "accesses must be in start order"
        next_access = 0

        def notched(m):
            return stream[m] if m >= 0 else 0

        for k in range(frames + 1):
            # automatic apply of the pass on the previous block
            while self.auto_apply and self.auto_apply[0] <= k:
                first = self.auto_apply.pop(0)
                self.active = list(self.shadow)
                self.pending_delays.append((first, list(self.shadow)))
                result.applies.append((first, list(self.shadow)))

            # software accesses, taken at their start frame
            while next_access < len(accesses) and accesses[next_access].start <= k:
                access = accesses[next_access]
                next_access += 1
                if access.op == 0:
                    self.write(access.addr, access.data, k)
                    word = (access.addr & 0x3FFC)
                    output_effect = (word == ADDR_CMD and access.data & CMD_APPLY) or \
                        ADDR_COEF <= word < ADDR_COEF + 0x400
                    if output_effect:
                        if ADDR_COEF <= word < ADDR_COEF + 0x400:
                            masked.append((access.start - guard, access.end + guard, GUARD_COEF))
                            coef_schedule.append((k, [[list(r) for r in p] for p in self.coef]))
                        else:
                            masked.append((access.start - guard, access.end + guard, GUARD_APPLY))
                    result.accesses.append(access)
                else:
                    value = self.read(access.addr, k)
                    result.accesses.append(Access(1, access.start, access.end, access.addr,
                                                  value & access.mask, access.mask))

            if self.pending_capture is not None:
                first = self.pending_capture
                result.captures.append(first)
                for word in range(CAPTURE_WORDS):
                    row = samples[first + word] if first + word < frames else [0] * LANES
                    for lane in range(LANES):
                        self.capture_sram[lane][word] = row[lane] & 0xFFFF
                self.pending_capture = None

            # pilot NCO and raw samples
            word = self.tune_w
            raw = samples[k] if k < frames else [0] * LANES
            block_sums = (k - NOTCH_LAG) // DUMP_FRAMES - 1
            if block_sums >= 0:
                hold_i, hold_q = self.held[block_sums]
            else:
                hold_i = hold_q = [0] * LANES
            base = 8 * k
            for lane in range(LANES):
                index = nco_index((self.acc + lane * word) & 0xFFFFFF)
                cos_value = COS[index]
                sin_value = SIN[index]
                x = raw[lane]
                if k < frames:
                    self.sum_i[lane] += x * cos_value
                    self.sum_q[lane] += x * sin_value
                pilot = (hold_i[lane] * cos_value + hold_q[lane] * sin_value) >> 21
                assert fits(pilot, 14)
                stream[base + lane] = sat(x - pilot, 14)
            self.acc = (self.acc + 8 * word) & 0xFFFFFF
            if k < frames:
                result.notch.append(stream[base:base + LANES])

            # Farrow of the previous frame, now that its right-hand taps exist
            if k >= 1:
                frame = k - 1
                while self.pending_delays and self.pending_delays[0][0] <= frame:
                    out_delay = self.pending_delays.pop(0)[1]
                while coef_schedule and coef_schedule[0][0] <= frame:
                    out_coef = coef_schedule.pop(0)[1]
                outputs = []
                for lane in range(LANES):
                    n = 8 * frame + lane
                    delay = out_delay[lane]
                    taps = farrow_taps(notched, n, delay, self.taps)
                    outputs.append(farrow(taps, out_coef[lane >> 1], delay))
                result.out.append(outputs)

            # dump at the end of every block
            if k < frames and k % DUMP_FRAMES == DUMP_FRAMES - 1:
                result.passes.append(self.dump(k // DUMP_FRAMES))

        result.compare = [COMPARE] * frames
        for kind in (GUARD_APPLY, GUARD_COEF):
            for low, high, which in masked:
                if which != kind:
                    continue
                for frame in range(max(low, 0), min(high, frames - 1) + 1):
                    result.compare[frame] = kind
        return result
