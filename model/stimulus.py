import bisect
import math
import random

LANES = 8
FULL_SCALE = 2047


def tuning_word(cycles_per_sample):
    return int(round(cycles_per_sample * (1 << 24))) & 0xFFFFFF


def loop_gain(word):
    return int(round(256 * (1 << 24) / word))


def alias_distance(frequency, word):
    """Distance in demodulator bins between a tone and the pilot, both as a lane sees them."""
    pilot = (8 * word / float(1 << 24)) % 1.0
    tone = (8 * frequency) % 1.0
    distance = 1.0
    for offset in (tone - pilot, tone + pilot):
        offset %= 1.0
        distance = min(distance, offset, 1.0 - offset)
    return distance * 1024


def wideband_tones(seed, count, low, high, amplitude, avoid=(), guard=64):
    generator = random.Random(seed)
    tones = []
    while len(tones) < count:
        frequency = generator.uniform(low, high)
        phase = generator.uniform(0, 2 * math.pi)
        level = amplitude * generator.uniform(0.5, 1.0)
        if any(alias_distance(frequency, word) < guard for word in avoid):
            continue
        tones.append((frequency, level, phase))
    return tones


class Stimulus:
    """Analog lanes sampled at composite instants 8k + l + skew, quantized to 12 bits.

    pilot_segments is a list of (composite time, tuning word) in time order; the
    pilot frequency is word / 2^24 cycles per composite sample and its phase is
    continuous across a change. skew_schedule and amplitude_schedule are lists
    of (first frame, eight values) in frame order.
    """

    def __init__(self, pilot_segments, skew_schedule, amplitude_schedule,
                 tones=(), noise=0.0, seed=1, pilot_phase=0.3):
        self.segment_time = []
        self.segment_frequency = []
        self.segment_phase = []
        phase = pilot_phase / (2 * math.pi)
        previous_time = None
        previous_frequency = None
        for time, word in pilot_segments:
            frequency = word / float(1 << 24)
            if previous_time is not None:
                phase += previous_frequency * (time - previous_time)
            self.segment_time.append(time)
            self.segment_frequency.append(frequency)
            self.segment_phase.append(phase)
            previous_time = time
            previous_frequency = frequency
        self.skew_frames = [frame for frame, _ in skew_schedule]
        self.skew_values = [values for _, values in skew_schedule]
        self.amplitude_frames = [frame for frame, _ in amplitude_schedule]
        self.amplitude_values = [values for _, values in amplitude_schedule]
        self.tones = list(tones)
        self.noise = noise
        self.generator = random.Random(seed)

    def pilot_cycles(self, time):
        index = max(bisect.bisect_right(self.segment_time, time) - 1, 0)
        return (self.segment_phase[index]
                + self.segment_frequency[index] * (time - self.segment_time[index]))

    @staticmethod
    def pick(frames, values, frame):
        return values[max(bisect.bisect_right(frames, frame) - 1, 0)]

    def frame(self, k):
        skew = self.pick(self.skew_frames, self.skew_values, k)
        amplitude = self.pick(self.amplitude_frames, self.amplitude_values, k)
        row = []
        for lane in range(LANES):
            time = 8 * k + lane + skew[lane]
            value = amplitude[lane] * math.cos(2 * math.pi * self.pilot_cycles(time))
            for frequency, tone_amplitude, phase in self.tones:
                value += tone_amplitude * math.cos(2 * math.pi * frequency * time + phase)
            if self.noise:
                value += self.generator.gauss(0.0, self.noise)
            code = int(math.floor(value + 0.5))
            row.append(max(-FULL_SCALE - 1, min(FULL_SCALE, code)))
        return row

    def frames(self, count):
        return [self.frame(k) for k in range(count)]
