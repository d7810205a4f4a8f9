# ============================================================================
# tnr_model.py : bit-exact reference model of the noise reducer
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

WIDTH            = 192
SEARCH_RANGE     = 4
SEARCH_ROWS      = 2
FLUSH_LINES      = 5

# Cycles from the last input beat of a stripe to the first beat that may start
# the next stripe. Set it from the RTL and regenerate the cases when it changes.
FLUSH_CYCLES     = FLUSH_LINES * WIDTH + 57

# A reset port change reaches the logic through two synchronizer flops.
RESET_DELAY      = 2

ID_VALUE         = 0x544E5201
HEIGHT_DEFAULT   = 0x870
FLOOR_DEFAULT    = 0

ADDRESS_ID       = 0x000
ADDRESS_HEIGHT   = 0x004
ADDRESS_FLOOR    = 0x008
ADDRESS_STATUS   = 0x00C
ADDRESS_TABLE    = 0x400
TABLE_ENTRIES    = 256

RESP_OKAY        = 0
RESP_SLVERR      = 2

STATUS_DROP      = 1 << 0
STATUS_LENGTH    = 1 << 1
STATUS_GAP       = 1 << 2
STATUS_STEP      = 1 << 3
STATUS_RESTART   = 1 << 4
STATUS_STICKY    = 0x1F
STATUS_BUSY      = 1 << 16
STATUS_WAIT      = 1 << 17

# ============================================================================
# Stripe function
# ============================================================================

def candidates(search_range=SEARCH_RANGE):
    vectors = [(dx, dy)
               for dy in range(-SEARCH_ROWS, SEARCH_ROWS + 1)
               for dx in range(-search_range, search_range + 1)]
    return sorted(vectors, key=lambda v: (v[0] * v[0] + v[1] * v[1], v[1], v[0]))


def clamp_rows(rows, height):
    return np.clip(rows, 0, height - 1)


def clamp_luma_columns(columns):
    return np.clip(columns, 0, WIDTH - 1)


def clamp_chroma_columns(columns):
    columns = np.asarray(columns)
    parity = columns & 1
    return np.where(columns < 0, parity,
                    np.where(columns > WIDTH - 1, WIDTH - 2 + parity, columns))


def chroma_dx(dx):
    return np.sign(dx) * (np.abs(dx) // 2) * 2


def block_sum(values):
    rows, columns = values.shape[-2:]
    shaped = values.reshape(values.shape[:-2] + (rows // 4, 4, columns // 4, 4))
    return shaped.sum(axis=(-3, -1))


def gain(energy, variance):
    energy = energy.astype(np.int64)
    total = energy + variance.astype(np.int64)
    quotient = np.where(total > 0, (energy << 12) // np.maximum(total, 1), 0)
    return np.where(energy == 0, 0, np.minimum(quotient, 4095))


def blend_sample(reference, difference, gain_value):
    return np.clip(reference + ((gain_value * difference + 2048) >> 12), 0, 1023)


@dataclass
class StripeResult:
    out_y:           np.ndarray
    out_c:           np.ndarray
    candidates:      list
    sad:             np.ndarray
    choice:          np.ndarray
    dx:              np.ndarray
    dy:              np.ndarray
    sad_chroma_mv:   np.ndarray
    sad_chroma_zero: np.ndarray
    fallback:        np.ndarray
    chroma_dx:       np.ndarray
    chroma_dy:       np.ndarray
    ref_y_mc:        np.ndarray
    ref_c_mc:        np.ndarray
    diff_y:          np.ndarray
    diff_c:          np.ndarray
    sum_y:           np.ndarray
    sum_c:           np.ndarray
    energy_y:        np.ndarray
    energy_c:        np.ndarray
    table_address:   np.ndarray
    variance_y:      np.ndarray
    variance_c:      np.ndarray
    gain0_y:         np.ndarray
    gain0_c:         np.ndarray
    gain_y:          np.ndarray
    gain_c:          np.ndarray

    def tdata(self):
        return (self.out_c << 10) | self.out_y


def process_stripe(cur_y, cur_c, ref_y, ref_c, height, floor, table,
                   search_range=SEARCH_RANGE):
    cur_y = np.asarray(cur_y, dtype=np.int64)
    cur_c = np.asarray(cur_c, dtype=np.int64)
    ref_y = np.asarray(ref_y, dtype=np.int64)
    ref_c = np.asarray(ref_c, dtype=np.int64)
    table = np.asarray(table, dtype=np.int64)
    assert cur_y.shape == (height, WIDTH) and height % 4 == 0 and height >= 4
    assert cur_c.shape == ref_y.shape == ref_c.shape == cur_y.shape
    assert table.shape == (TABLE_ENTRIES,)

    rows = np.arange(height)[:, None]
    columns = np.arange(WIDTH)[None, :]
    block_rows = height // 4

    # luma search
    vectors = candidates(search_range)
    sad = np.empty((len(vectors), block_rows, WIDTH // 4), dtype=np.int64)
    for k, (dx, dy) in enumerate(vectors):
        shifted = ref_y[clamp_rows(rows + dy, height), clamp_luma_columns(columns + dx)]
        sad[k] = block_sum(np.abs(cur_y - shifted))
    choice = np.argmin(sad, axis=0)
    vector_array = np.array(vectors, dtype=np.int64)
    block_dx = vector_array[choice, 0]
    block_dy = vector_array[choice, 1]

    # chroma check
    block_cdx = chroma_dx(block_dx)
    pixel_dx = np.repeat(np.repeat(block_dx, 4, axis=0), 4, axis=1)
    pixel_dy = np.repeat(np.repeat(block_dy, 4, axis=0), 4, axis=1)
    pixel_cdx = np.repeat(np.repeat(block_cdx, 4, axis=0), 4, axis=1)
    at_vector = ref_c[clamp_rows(rows + pixel_dy, height), clamp_chroma_columns(columns + pixel_cdx)]
    sad_chroma_mv = block_sum(np.abs(cur_c - at_vector))
    sad_chroma_zero = block_sum(np.abs(cur_c - ref_c))
    fallback = sad_chroma_mv > sad_chroma_zero
    block_cdx_used = np.where(fallback, 0, block_cdx)
    block_cdy_used = np.where(fallback, 0, block_dy)
    pixel_cdx_used = np.repeat(np.repeat(block_cdx_used, 4, axis=0), 4, axis=1)
    pixel_cdy_used = np.repeat(np.repeat(block_cdy_used, 4, axis=0), 4, axis=1)

    # motion-compensated references
    ref_y_mc = ref_y[clamp_rows(rows + pixel_dy, height), clamp_luma_columns(columns + pixel_dx)]
    ref_c_mc = ref_c[clamp_rows(rows + pixel_cdy_used, height),
                     clamp_chroma_columns(columns + pixel_cdx_used)]
    diff_y = cur_y - ref_y_mc
    diff_c = cur_c - ref_c_mc

    # three-tap sums
    x = np.arange(WIDTH)
    abs_y = np.abs(diff_y)
    abs_c = np.abs(diff_c)
    sum_y = abs_y[:, clamp_luma_columns(x - 1)] + abs_y + abs_y[:, clamp_luma_columns(x + 1)]
    sum_c = abs_c[:, clamp_chroma_columns(x - 2)] + abs_c + abs_c[:, clamp_chroma_columns(x + 2)]
    energy_y = sum_y * sum_y
    energy_c = sum_c * sum_c

    # variance and gain
    table_address = ref_y_mc >> 2
    variance_y = table[table_address] & 0xFFFF
    variance_c = (table[table_address[:, x & ~1]] >> 16) & 0xFFFF
    gain0_y = gain(energy_y, variance_y)
    gain0_c = gain(energy_c, variance_c)
    gain_y = np.maximum(gain0_y, floor)
    # chroma of pixel x is co-sited with the even luma sample x & ~1
    gain_c = np.maximum(np.maximum(gain0_c, floor), gain_y[:, x & ~1])

    # blend
    out_y = blend_sample(ref_y_mc, diff_y, gain_y)
    out_c = blend_sample(ref_c_mc, diff_c, gain_c)

    return StripeResult(out_y, out_c, vectors, sad, choice, block_dx, block_dy,
                        sad_chroma_mv, sad_chroma_zero, fallback,
                        block_cdx_used, block_cdy_used, ref_y_mc, ref_c_mc,
                        diff_y, diff_c, sum_y, sum_c, energy_y, energy_c,
                        table_address, variance_y, variance_c,
                        gain0_y, gain0_c, gain_y, gain_c)


def split_pixels(tdata):
    tdata = np.asarray(tdata, dtype=np.int64)
    return tdata & 0x3FF, (tdata >> 10) & 0x3FF


# ============================================================================
# Register map
# ============================================================================

def strobe_mask(strobe):
    mask = 0
    for byte in range(4):
        if (strobe >> byte) & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def response(address):
    word = address & 0xFFC
    mapped = word in (ADDRESS_ID, ADDRESS_HEIGHT, ADDRESS_FLOOR, ADDRESS_STATUS)
    mapped |= ADDRESS_TABLE <= word < ADDRESS_TABLE + 4 * TABLE_ENTRIES
    return RESP_OKAY if mapped else RESP_SLVERR


class Registers:

    def __init__(self):
        self.table = np.full(TABLE_ENTRIES, -1, dtype=np.int64)
        self.reset()

    def reset(self):
        self.height = HEIGHT_DEFAULT
        self.floor = FLOOR_DEFAULT
        self.sticky = 0

    def write(self, address, data, strobe):
        word = address & 0xFFC
        mask = strobe_mask(strobe)
        if word == ADDRESS_HEIGHT:
            merged = ((self.height & ~mask) | (data & mask)) & 0xFFC
            self.height = max(merged, 4)
            return RESP_OKAY
        if word == ADDRESS_FLOOR:
            self.floor = ((self.floor & ~mask) | (data & mask)) & 0xFFF
            return RESP_OKAY
        if word == ADDRESS_STATUS:
            self.sticky &= ~(data & mask & STATUS_STICKY)
            return RESP_OKAY
        if ADDRESS_TABLE <= word < ADDRESS_TABLE + 4 * TABLE_ENTRIES:
            entry = (word - ADDRESS_TABLE) >> 2
            old = int(self.table[entry])
            if mask == 0xFFFFFFFF:
                self.table[entry] = data & mask
            elif mask:
                if old < 0:
                    raise ValueError('partial write of an undefined table entry %d' % entry)
                self.table[entry] = (old & ~mask) | (data & mask)
            return RESP_OKAY
        return RESP_SLVERR

    def read(self, address, busy=False, waiting=False):
        word = address & 0xFFC
        if word == ADDRESS_ID:
            return RESP_OKAY, ID_VALUE
        if word == ADDRESS_HEIGHT:
            return RESP_OKAY, self.height
        if word == ADDRESS_FLOOR:
            return RESP_OKAY, self.floor
        if word == ADDRESS_STATUS:
            return RESP_OKAY, self.sticky | (STATUS_BUSY if busy else 0) | (STATUS_WAIT if waiting else 0)
        if ADDRESS_TABLE <= word < ADDRESS_TABLE + 4 * TABLE_ENTRIES:
            entry = (word - ADDRESS_TABLE) >> 2
            if self.table[entry] < 0:
                raise ValueError('read of an undefined table entry %d' % entry)
            return RESP_OKAY, int(self.table[entry])
        return RESP_SLVERR, 0


# ============================================================================
# Stream model
# ============================================================================

@dataclass
class Stimulus:
    rst_n:       np.ndarray
    axil_rst_n:  np.ndarray
    pix_valid:   np.ndarray
    pix_user:    np.ndarray
    pix_last:    np.ndarray
    pix_data:    np.ndarray
    ref_valid:   np.ndarray
    ref_user:    np.ndarray
    ref_last:    np.ndarray
    ref_data:    np.ndarray

    @classmethod
    def idle(cls, cycles):
        zeros = lambda: np.zeros(cycles, dtype=np.int64)
        return cls(np.ones(cycles, dtype=np.int64), np.ones(cycles, dtype=np.int64),
                   zeros(), zeros(), zeros(), zeros(), zeros(), zeros(), zeros(), zeros())

    def __len__(self):
        return len(self.rst_n)

    def words(self):
        return ((self.rst_n << 47) | (self.axil_rst_n << 46)
                | (self.pix_valid << 45) | (self.pix_user << 44) | (self.pix_last << 43)
                | (self.pix_data << 23)
                | (self.ref_valid << 22) | (self.ref_user << 21) | (self.ref_last << 20)
                | self.ref_data)


@dataclass
class RegisterWrite:
    cycle:    int
    address:  int
    data:     int
    strobe:   int = 0xF


@dataclass
class Beat:
    kind:   int
    user:   int
    last:   int
    data:   int

    def word(self):
        return (self.kind << 22) | (self.user << 21) | (self.last << 20) | self.data


@dataclass
class Stripe:
    first_cycle:  int
    user:         bool
    height:       int
    floor:        int
    table:        np.ndarray
    cur:          list = field(default_factory=list)
    ref:          list = field(default_factory=list)
    partial_cur:  list = field(default_factory=list)
    partial_ref:  list = field(default_factory=list)
    last_cycle:   int = -1
    flush_end:    int = -1
    end_cycle:    int = -1
    outcome:      str = 'open'
    dropped:      bool = False
    result:       StripeResult = None
    beats:        list = field(default_factory=list)


@dataclass
class StreamResult:
    beats:    list
    stripes:  list
    events:   list
    states:   list

    def status_changes(self):
        return sorted([cycle for cycle, _ in self.events] + [cycle for cycle, _, _ in self.states[1:]])

    def state_at(self, cycle):
        busy, waiting = False, True
        for start, state_busy, state_waiting in self.states:
            if start > cycle:
                break
            busy, waiting = state_busy, state_waiting
        return busy, waiting


def synchronized(port):
    delayed = np.zeros_like(port)
    delayed[RESET_DELAY:] = port[:-RESET_DELAY]
    return delayed


def stripe_output(stripe, search_range):
    height = stripe.height
    lines = len(stripe.cur)
    if stripe.outcome == 'complete' or lines >= height:
        rows, columns_of_last = height, WIDTH
        cur, ref = stripe.cur, stripe.ref
    else:
        # A stripe cut at line n, column c can have sent rows up to n-6 and the
        # first columns of row n-5. Column x of row n-5 needs input line n up
        # to column x+13, so it is listed only up to column c-14.
        rows = lines - 4
        columns_of_last = len(stripe.partial_cur) - 14
        if columns_of_last <= 0:
            rows -= 1
            columns_of_last = WIDTH
        if rows <= 0:
            return None, []
        cur = stripe.cur + [np.zeros(WIDTH, dtype=np.int64)] * (height - lines)
        ref = stripe.ref + [np.zeros(WIDTH, dtype=np.int64)] * (height - lines)
        for source, target in ((stripe.partial_cur, cur), (stripe.partial_ref, ref)):
            if source and lines < height:
                padded = np.zeros(WIDTH, dtype=np.int64)
                padded[:len(source)] = source
                target[lines] = padded
    cur_y, cur_c = split_pixels(np.array(cur))
    ref_y, ref_c = split_pixels(np.array(ref))
    result = process_stripe(cur_y, cur_c, ref_y, ref_c, height, stripe.floor,
                            np.maximum(stripe.table, 0), search_range)

    # every listed sample must read a defined table entry
    used = np.zeros((height, WIDTH), dtype=bool)
    used[:rows - 1, :] = True
    used[rows - 1, :columns_of_last] = True
    addresses = result.table_address[used]
    addresses_c = result.table_address[:, np.arange(WIDTH) & ~1][used]
    undefined = (stripe.table[addresses] < 0) | (stripe.table[addresses_c] < 0)
    if undefined.any():
        raise ValueError('stripe at cycle %d reads undefined table entries %s'
                         % (stripe.first_cycle, sorted(set(addresses[undefined].tolist()))))

    kind = 0 if stripe.outcome == 'complete' else 1
    data = result.tdata()
    beats = []
    for y in range(rows):
        for x in range(WIDTH if y < rows - 1 else columns_of_last):
            user = int(stripe.user and y == 0 and x == 0)
            beats.append(Beat(kind, user, int(x == WIDTH - 1), int(data[y, x])))
    return result, beats


def run_stream(stimulus, writes=(), reads=(), registers=None, search_range=SEARCH_RANGE,
               flush_cycles=FLUSH_CYCLES):
    registers = registers if registers is not None else Registers()
    core_reset = synchronized(stimulus.rst_n) == 0
    axil_reset = synchronized(stimulus.axil_rst_n) == 0
    writes = sorted(writes, key=lambda w: w.cycle)
    reads = sorted(reads, key=lambda r: r.cycle)
    next_write = 0
    next_read = 0

    stripes = []
    events = []
    states = []
    stripe = None
    state = 'wait'
    column = 0

    def set_state(cycle, new_state):
        nonlocal state
        state = new_state
        busy = new_state in ('line', 'blank', 'flush', 'dropped')
        waiting = new_state in ('wait', 'dropped')
        if not states or states[-1][1:] != (busy, waiting):
            states.append((cycle, busy, waiting))

    def cancel(cycle, outcome):
        nonlocal stripe
        if stripe is not None:
            stripe.outcome = outcome
            stripe.end_cycle = cycle
            stripe = None

    def flag(cycle, bit):
        events.append((cycle, bit))
        registers.sticky |= bit

    def error(cycle, bit, outcome):
        flag(cycle, bit)
        cancel(cycle, outcome)
        set_state(cycle, 'wait')

    def accept(cycle, pix, ref):
        nonlocal column
        stripe.partial_cur.append(pix)
        stripe.partial_ref.append(ref)
        column += 1
        if column < WIDTH:
            return
        stripe.cur.append(np.array(stripe.partial_cur, dtype=np.int64))
        stripe.ref.append(np.array(stripe.partial_ref, dtype=np.int64))
        stripe.partial_cur, stripe.partial_ref = [], []
        column = 0
        if len(stripe.cur) == stripe.height:
            stripe.last_cycle = cycle
            stripe.flush_end = cycle + flush_cycles
            set_state(cycle + 1, 'flush')
        else:
            set_state(cycle + 1, 'blank')

    set_state(0, 'wait')
    for cycle in range(len(stimulus)):

        # register side
        while next_write < len(writes) and writes[next_write].cycle <= cycle:
            write = writes[next_write]
            registers.write(write.address, write.data, write.strobe)
            next_write += 1
        if axil_reset[cycle]:
            registers.reset()
        while next_read < len(reads) and reads[next_read].cycle <= cycle:
            read = reads[next_read]
            read.result = registers.read(read.address, state in ('line', 'blank', 'flush', 'dropped'),
                                         state in ('wait', 'dropped'))
            next_read += 1

        # core reset
        if core_reset[cycle]:
            cancel(cycle, 'reset')
            set_state(cycle, 'wait')
            continue

        # flush end
        if state in ('flush', 'dropped') and cycle >= stripe.flush_end:
            stripe.outcome = 'complete'
            stripe.end_cycle = cycle
            after_drop = stripe.dropped
            stripe = None
            set_state(cycle, 'wait' if after_drop else 'ready')

        # beat checks
        pix_valid = int(stimulus.pix_valid[cycle])
        ref_valid = int(stimulus.ref_valid[cycle])
        user = int(stimulus.pix_user[cycle])
        last = int(stimulus.pix_last[cycle])
        if not pix_valid and not ref_valid:
            if state == 'line':
                error(cycle, STATUS_GAP, 'gap')
            continue
        if state in ('wait', 'dropped') and not (pix_valid and ref_valid and user and stimulus.ref_user[cycle]):
            continue
        if (pix_valid != ref_valid or user != stimulus.ref_user[cycle]
                or last != stimulus.ref_last[cycle]):
            error(cycle, STATUS_STEP, 'step')
            continue
        if user and state in ('line', 'blank', 'flush', 'dropped'):
            flag(cycle, STATUS_RESTART)
            cancel(cycle, 'restart')
        elif not user and state == 'flush':
            # The flush goes on and the stripe completes, but every later
            # beat is ignored until a frame start, so WAIT reads 1.
            flag(cycle, STATUS_DROP)
            stripe.dropped = True
            set_state(cycle, 'dropped')
            continue
        starting = bool(user) or state == 'ready'
        position = 0 if starting else column
        if last != (position == WIDTH - 1):
            error(cycle, STATUS_LENGTH, 'length')
            continue

        # accepted beat
        pix = int(stimulus.pix_data[cycle])
        ref = int(stimulus.ref_data[cycle])
        if starting:
            stripe = Stripe(cycle, bool(user), registers.height, registers.floor,
                            registers.table.copy())
            stripes.append(stripe)
            column = 0
        set_state(cycle, 'line')
        accept(cycle, pix, ref)

    beats = []
    for item in stripes:
        if item.outcome == 'open':
            item.outcome = 'unfinished'
        item.result, item.beats = stripe_output(item, search_range)
        beats.extend(item.beats)
    return StreamResult(beats, stripes, events, states)
