ANGLES = (2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5)
SECTOR_LOW = 1365
SECTOR_HIGH = 2731
LLR_LIMIT = 31

# RING REGISTER RESET VALUES
DEFAULTS = {
    "threshold": 0x37A,
    "shift": 4,
    "scale": 0x40,
    "magnitudes": (1588, 4525, 6182, 1656),
}


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cordic(i, q):
    x, y, z = 8 * abs(i), 8 * abs(q), 0
    for step, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        x, y, z = wrap(x, 13), wrap(y, 13), wrap(z, 14)
    return x, z


def decide(i, q, threshold):
    x, z = cordic(i, q)
    if x < threshold:
        position = 0b11
    elif z < SECTOR_LOW:
        position = 0b01
    elif z < SECTOR_HIGH:
        position = 0b00
    else:
        position = 0b10
    return position << 2 | (i < 0) << 1 | (q < 0)


def nominal_point(label, magnitudes):
    inner, outer45, outer15_i, outer15_q = magnitudes
    first_quadrant = {
        0b00: (outer45, outer45),
        0b01: (outer15_i, outer15_q),
        0b10: (outer15_q, outer15_i),
        0b11: (inner, inner),
    }[label >> 2]
    point_i, point_q = first_quadrant
    if label & 2:
        point_i = -point_i
    if label & 1:
        point_q = -point_q
    return point_i, point_q


def nominal_context(magnitudes):
    return [nominal_point(label, magnitudes) for label in range(16)]


def distances(i, q, points):
    return [(4 * i - (point_i >> 4)) ** 2 + (4 * q - (point_q >> 4)) ** 2 for point_i, point_q in points]


def scaled_llr(difference, scale):
    product = difference * scale
    magnitude = (abs(product) + (1 << 17)) >> 18
    value = magnitude if product >= 0 else -magnitude
    return max(-LLR_LIMIT, min(LLR_LIMIT, value))


def llr_values(i, q, points, scale):
    distance = distances(i, q, points)
    values = []
    for bit in range(4):
        m1 = min(distance[label] for label in range(16) if label >> bit & 1)
        m0 = min(distance[label] for label in range(16) if not label >> bit & 1)
        values.append(scaled_llr(m1 - m0, scale))
    return values


def pack_llrs(values):
    word = 0
    for bit, value in enumerate(values):
        word |= (value & 0x3F) << (6 * bit)
    return word


def updated(centroid, received, shift):
    return wrap(centroid + ((64 * received - centroid) >> shift), 14)


def symbol_word(i, q):
    return (q & 0xFF) << 8 | (i & 0xFF)


def table_word(point):
    point_i, point_q = point
    return (point_q & 0x3FFF) << 14 | (point_i & 0x3FFF)


class Demapper:
    """The block seen from its ports, one accepted symbol at a time.

    Each setting is taken from the current state at its own stage: THRESHOLD
    when a symbol is pushed (slicer), SHIFT and SCALE when the held symbol is
    looked up, which is when the following symbol is pushed.
    """

    def __init__(self, settings=None):
        self.settings = dict(DEFAULTS)
        self.settings.update(settings or {})
        self.table = []
        self.lookups = []
        self.fill()

    def apply(self, **changes):
        for name in changes:
            if name not in DEFAULTS:
                raise KeyError(name)
        self.settings.update(changes)

    def flush(self):
        self.held = None
        self.previous = 0

    def fill(self):
        self.table = [nominal_context(self.settings["magnitudes"]) for _ in range(256)]
        self.flush()

    def push(self, i, q):
        decision = decide(i, q, self.settings["threshold"])
        beats = []
        if self.held is not None:
            beats.append(self.lookup(decision))
        self.held = (i, q, decision)
        return beats

    def lookup(self, following):
        i, q, decision = self.held
        context = self.previous << 4 | following
        points = self.table[context]
        word = pack_llrs(llr_values(i, q, points, self.settings["scale"]))
        point_i, point_q = points[decision]
        shift = self.settings["shift"]
        entry = list(points)
        entry[decision] = (updated(point_i, i, shift), updated(point_q, q, shift))
        self.table[context] = entry
        self.lookups.append((context, decision))
        self.previous = decision
        return word

    def run(self, symbols):
        beats = []
        for i, q in symbols:
            beats += self.push(i, q)
        return beats
