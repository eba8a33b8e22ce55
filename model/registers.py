"""Register map of saloum_sync as seen from the register port."""

LANES = 8

CONTROL = 0x000
FLAGS = 0x001
INFO = 0x002
SEARCH = 0x003
SEARCH_LAST = 0x004

FLAG_OVERRUN = 1 << 0
FLAG_NO_START = 1 << 1
FLAG_ORDER = 1 << 2
FLAG_LOST_PILOT = 1 << 3
FLAG_SEARCH_ABANDONED = 1 << 4
FLAG_LOST_START = 1 << 5

PILOT_LIST = 0x400
PATTERN = [0x800, 0xA00]


def std_carriers(s):
    return 0x010 + 16 * s


def std_frame(s):
    return 0x011 + 16 * s


def fit_a(s, q):
    return 0x012 + 16 * s + 2 * q


def fit_b(s, q):
    return 0x013 + 16 * s + 2 * q


def ctx_config(c):
    return 0x040 + 4 * c


def ctx_threshold(c):
    return 0x041 + 4 * c


def ctx_gains(c):
    return 0x042 + 4 * c


def ctx_state(c):
    return 0x080 + 4 * c


def ctx_freq(c):
    return 0x081 + 4 * c


def ctx_drift(c):
    return 0x082 + 4 * c


def ctx_phase(c):
    return 0x083 + 4 * c


def pilot_entry(s, q, i):
    return PILOT_LIST + 256 * s + 64 * q + i


def config_word(enable, standard, guard_ratio=0, restart=False):
    return (guard_ratio << 16) | (int(restart) << 2) | (standard << 1) | int(enable)


def control_word(enable, pair=False, delay=0):
    return (delay << 4) | (int(pair) << 1) | int(enable)


def writable_masks():
    """Stored bits of every read-write register and window word."""
    masks = {CONTROL: 0xF3}
    for s in range(2):
        masks[std_carriers(s)] = 0x01FF01FF
        masks[std_frame(s)] = 0xFF
        for q in range(4):
            masks[fit_a(s, q)] = 0xFFFFFFFF
            masks[fit_b(s, q)] = 0xFFFFFFFF
    for c in range(16):
        masks[ctx_config(c)] = 0xFFFF0003
        masks[ctx_threshold(c)] = 0xFFFFFFFF
        masks[ctx_gains(c)] = 0xFFFFFFFF
    return masks


def window_mask(address):
    if PILOT_LIST <= address < PILOT_LIST + 512:
        return 0xFFFFFFFF
    if 0x800 <= address < 0xC00:
        return 0xFFFF
    return None


def read_only_defaults():
    values = {INFO: LANES | (-(-64 // LANES) << 8), SEARCH: 0, SEARCH_LAST: 0, FLAGS: 0}
    for c in range(16):
        for address in (ctx_state(c), ctx_freq(c), ctx_drift(c), ctx_phase(c)):
            values[address] = 0
    return values


def unlisted_addresses():
    listed = set(writable_masks()) | set(read_only_defaults())
    listed |= set(range(PILOT_LIST, PILOT_LIST + 512)) | set(range(0x800, 0xC00))
    return [a for a in range(4096) if a not in listed]
