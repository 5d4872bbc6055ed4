import math
import random

from churr_model import HALF_SLOT_SAMPLES, PILOT_FIRST, PILOT_LAST, pn_chip

# path delays in samples, equal to the finger offsets of the workload
PATHS = [
    [0, 9, 64, 335],
    [40, 41, 150, 290],
    [7, 100, 200, 334],
]
AMPLITUDE = 22.0
NOISE = 5.0

# (reference half-slot, carrier, first chip, last chip, scale); a scale above 4 drives the samples to full scale
ENVELOPE = [
    (0, 0, 100, 140, 8.0),
    (0, 2, 700, 730, 8.0),
    (0, 1, 300, 303, 8.0),
    (1, 1, 440, 600, 8.0),
    (1, 0, 430, 600, 0.15),
    (1, 0, 624, 700, 8.0),
    (1, 2, 440, 600, 0.012),
    (1, 2, 20, 60, 8.0),
    (2, 2, 440, 600, 0.06),
    (2, 0, 300, 330, 8.0),
    (2, 1, 820, 900, 8.0),
]


def clip8(value):
    return max(-128, min(127, int(math.floor(value + 0.5))))


class Channel:
    def __init__(self, phase, seed=2024):
        self.phase = phase
        generator = random.Random(seed)
        self.gains = []
        for carrier in range(3):
            carrier_gains = []
            for path in range(4):
                pair = []
                for antenna in range(2):
                    magnitude = generator.uniform(0.25, 0.9)
                    angle = generator.uniform(0.0, 2.0 * math.pi)
                    pair.append(complex(magnitude * math.cos(angle), magnitude * math.sin(angle)))
                carrier_gains.append(pair)
            self.gains.append(carrier_gains)
        self.symbol_seed = generator.randrange(1 << 30)
        self.noise_seed = generator.randrange(1 << 30)
        self.cache = {}

    def symbol(self, carrier, chip):
        position = chip % 1024
        if PILOT_FIRST <= position <= PILOT_LAST:
            return complex(AMPLITUDE, 0.0)
        generator = random.Random(self.symbol_seed * 7919 + carrier * 1000003 + chip)
        scale = AMPLITUDE / math.sqrt(2.0)
        return complex(scale * generator.choice((-1, 1)), scale * generator.choice((-1, 1)))

    def transmitted(self, carrier, sample):
        chip = sample // 8
        key = (carrier, chip)
        if key not in self.cache:
            pi, pq = pn_chip(self.phase + chip)
            self.cache[key] = self.symbol(carrier, chip) * complex(pi, pq)
        return self.cache[key]

    def scale(self, carrier, sample):
        chip = sample // 8
        half_slot = sample // HALF_SLOT_SAMPLES
        position = chip % 1024
        for envelope_half, envelope_carrier, first, last, scale in ENVELOPE:
            if envelope_half == half_slot and envelope_carrier == carrier and first <= position <= last:
                return scale
        return 1.0

    def received(self, antenna, carrier, sample):
        """8-bit (i, q) of the carrier at reference sample index sample, counted from the lock"""
        value = 0j
        for path, delay in enumerate(PATHS[carrier]):
            value += self.gains[carrier][path][antenna] * self.transmitted(carrier, sample - delay)
        generator = random.Random(self.noise_seed * 31 + (sample * 3 + carrier) * 2 + antenna)
        value += complex(generator.gauss(0.0, NOISE), generator.gauss(0.0, NOISE))
        value *= self.scale(carrier, sample)
        return clip8(value.real), clip8(value.imag)
