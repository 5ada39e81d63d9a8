ID = 0x4D
CONTROL = 0x01
STATUS = 0x02
SHIFT = 0x03
THRESHOLD_LO = 0x04
THRESHOLD_HI = 0x05
SCALE = 0x06
MAG_INNER = 0x08
MAG_OUTER45 = 0x0A
MAG_OUTER15_I = 0x0C
MAG_OUTER15_Q = 0x0E
TABLE_CONTEXT = 0x10
TABLE_POINT = 0x11
TABLE_DATA = 0x14
CNT_IN = 0x20
CNT_OUT = 0x24
CNT_DROP = 0x28

APPLY = 0x01
INIT = 0x02
SNAPSHOT = 0x04
TABLE_READ = 0x08
CONFIGURED = 0x10

# WRITABLE BITS AND RESET VALUES
MASKS = {
    SHIFT: 0x07, THRESHOLD_LO: 0xFF, THRESHOLD_HI: 0x0F, SCALE: 0xFF,
    MAG_INNER: 0xFF, MAG_INNER + 1: 0x1F, MAG_OUTER45: 0xFF, MAG_OUTER45 + 1: 0x1F,
    MAG_OUTER15_I: 0xFF, MAG_OUTER15_I + 1: 0x1F, MAG_OUTER15_Q: 0xFF, MAG_OUTER15_Q + 1: 0x1F,
    TABLE_CONTEXT: 0xFF, TABLE_POINT: 0x0F,
}
RESETS = {
    SHIFT: 4, THRESHOLD_LO: 0x7A, THRESHOLD_HI: 0x03, SCALE: 0x40,
    MAG_INNER: 0x34, MAG_INNER + 1: 0x06, MAG_OUTER45: 0xAD, MAG_OUTER45 + 1: 0x11,
    MAG_OUTER15_I: 0x26, MAG_OUTER15_I + 1: 0x18, MAG_OUTER15_Q: 0x78, MAG_OUTER15_Q + 1: 0x06,
    TABLE_CONTEXT: 0, TABLE_POINT: 0,
}

# Registers whose value depends on timing or on the core, and so are never predicted byte by byte.
DYNAMIC = {STATUS, *range(TABLE_DATA, TABLE_DATA + 4), *range(CNT_IN, CNT_DROP + 4)}

# Read-back registers, which read 0 from the ring reset until their own request ends.
TABLE_BYTES = set(range(TABLE_DATA, TABLE_DATA + 4))
COUNTER_BYTES = set(range(CNT_IN, CNT_DROP + 4))


class RingRegisters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.values = dict(RESETS)
        self.cleared = TABLE_BYTES | COUNTER_BYTES

    def write(self, address, data):
        if address in MASKS:
            value = data & MASKS[address]
            if address == SHIFT and value < 2:
                value = 2
            self.values[address] = value

    def read(self, address):
        if address in self.cleared:
            return 0
        if address in DYNAMIC:
            raise ValueError(f"register 0x{address:02X} is not predictable")
        if address == 0x00:
            return ID
        return self.values.get(address, 0)

    def writes_for(self, settings):
        """Register writes that hold the given core settings."""
        writes = []
        if "shift" in settings:
            writes.append((SHIFT, settings["shift"]))
        if "threshold" in settings:
            writes += [(THRESHOLD_LO, settings["threshold"] & 0xFF), (THRESHOLD_HI, settings["threshold"] >> 8)]
        if "scale" in settings:
            writes.append((SCALE, settings["scale"]))
        if "magnitudes" in settings:
            for address, magnitude in zip((MAG_INNER, MAG_OUTER45, MAG_OUTER15_I, MAG_OUTER15_Q), settings["magnitudes"]):
                writes += [(address, magnitude & 0xFF), (address + 1, magnitude >> 8)]
        return writes

    def settings(self):
        values = self.values

        def magnitude(address):
            return values[address] | values[address + 1] << 8

        return {
            "threshold": values[THRESHOLD_HI] << 8 | values[THRESHOLD_LO],
            "shift": values[SHIFT],
            "scale": values[SCALE],
            "magnitudes": tuple(magnitude(address) for address in (MAG_INNER, MAG_OUTER45, MAG_OUTER15_I, MAG_OUTER15_Q)),
        }
