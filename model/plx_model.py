"""Ondes-PLX reference model"""

import numpy as np

# Register map
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_DWELL_CELLS = 0x010
ADDR_CFAR_WINDOW = 0x014
ADDR_THRESH_0 = 0x018
ADDR_THRESH_1 = 0x01C
ADDR_MOFN = 0x020
ADDR_SSR_WINDOW = 0x024
ADDR_PLOTS_SENT = 0x040
ADDR_PLOTS_DROPPED = 0x044
ADDR_PROTOCOL_ERRORS = 0x048
ADDR_SSR_REPLIES = 0x04C
ADDR_SSR_OVERFLOW = 0x050

ID_VALUE = 0x504C5805

STAGING_RESET = {
    ADDR_DWELL_CELLS: 2048,
    ADDR_CFAR_WINDOW: 0x0008_0210,
    ADDR_THRESH_0: 0x4040_4040,
    ADDR_THRESH_1: 0x4040_4040,
    ADDR_MOFN: 0x0000_0503,
    ADDR_SSR_WINDOW: 0x0100_0002,
}

# Bits that hold a field, the others read as 0
STAGING_FIELDS = {
    ADDR_DWELL_CELLS: 0x0000_0FFF,
    ADDR_CFAR_WINDOW: 0x000F_073F,
    ADDR_THRESH_0: 0xFFFF_FFFF,
    ADDR_THRESH_1: 0xFFFF_FFFF,
    ADDR_MOFN: 0x0000_0F0F,
    ADDR_SSR_WINDOW: 0xFFFF_00FF,
}

COUNTERS = (ADDR_PLOTS_SENT, ADDR_PLOTS_DROPPED, ADDR_PROTOCOL_ERRORS,
            ADDR_SSR_REPLIES, ADDR_SSR_OVERFLOW)

# Record states and cell classes
IDLE, TENTATIVE, OPEN, PENDING = 0, 1, 2, 3
CLASS_IDLE, CLASS_TENTATIVE, CLASS_OPEN, CLASS_ENDING = 0, 1, 2, 3

FILTERS = 8
AZT_SIZE = 32
STORE_SIZE = 16
LEN_CUT = 31


def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def video_samples(cells, seed, mask, targets):
    """Magnitudes [cells][8] of one dwell as the testbench generates them.

    Noise takes eight xorshift32 draws a cell, filters in ascending order,
    each masked. A target (first, last, step, filter, magnitude) replaces the
    noise of its cells, and a later target wins over an earlier one.
    """
    state = seed & 0xFFFFFFFF
    if state == 0:
        state = 1
    out = np.zeros((cells, FILTERS), dtype=np.int64)
    for r in range(cells):
        for f in range(FILTERS):
            state = xorshift32(state)
            out[r, f] = state & mask & 0xFFFF
    for first, last, step, filt, mag in targets:
        for r in range(first, min(last, cells - 1) + 1, max(step, 1)):
            out[r, filt] = mag & 0xFFFF
    return out


class Config:
    """Active configuration, with the limits applied"""

    def __init__(self, staging):
        cells = staging[ADDR_DWELL_CELLS] & 0xFFF
        self.cells = min(max(cells, 16), 2048)
        window = staging[ADDR_CFAR_WINDOW]
        self.ref = min(max(window & 0x3F, 1), 32)
        self.guard = min((window >> 8) & 0x7, 4)
        self.shift = (window >> 16) & 0xF
        self.k = [(staging[ADDR_THRESH_0] >> (8 * i)) & 0xFF for i in range(4)]
        self.k += [(staging[ADDR_THRESH_1] >> (8 * i)) & 0xFF for i in range(4)]
        mofn = staging[ADDR_MOFN]
        self.n = min(max((mofn >> 8) & 0xF, 1), 8)
        self.m = min(max(mofn & 0xF, 1), self.n)
        ssr = staging[ADDR_SSR_WINDOW]
        self.range_win = ssr & 0xFF
        self.az_win = (ssr >> 16) & 0xFFFF


def cfar(x, received, cfg):
    """Hit flags [cells][8] of one dwell"""
    cells = x.shape[0]
    w, g = cfg.ref, cfg.guard
    csum = np.zeros((cells + 1, FILTERS), dtype=np.int64)
    csum[1:] = np.cumsum(x, axis=0)
    r = np.arange(cells)
    lag_ok = (r - g - w) >= 0
    lead_ok = (r + g + w) <= cells - 1
    lag_hi = np.clip(r - g, 0, cells)
    lag_lo = np.clip(r - g - w, 0, cells)
    lead_lo = np.clip(r + g + 1, 0, cells)
    lead_hi = np.clip(r + g + w + 1, 0, cells)
    s_lag = csum[lag_hi] - csum[lag_lo]
    s_lead = csum[lead_hi] - csum[lead_lo]
    both = (lag_ok & lead_ok)[:, None]
    s_ref = np.where(both, np.maximum(s_lag, s_lead),
                     np.where(lag_ok[:, None], s_lag, s_lead))
    k = np.array(cfg.k, dtype=np.int64)[None, :]
    threshold = (k * s_ref) >> cfg.shift
    valid = ((lag_ok | lead_ok) & received)[:, None]
    return valid & (x > threshold)


def combine(x, hits):
    """Strongest hit of each cell: lists of flag, magnitude, filter"""
    cells = x.shape[0]
    flag = [False] * cells
    mag = [0] * cells
    filt = [0] * cells
    for r in range(cells):
        best = -1
        for f in range(FILTERS):
            if hits[r, f] and x[r, f] > best:
                best = int(x[r, f])
                filt[r] = f
        if best >= 0:
            flag[r] = True
            mag[r] = best
    return flag, mag, filt


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class Record:
    __slots__ = ("hist", "state", "len", "amp", "wsum", "peak", "filter")

    def __init__(self):
        self.clear()

    def clear(self, keep_hist=False):
        if not keep_hist:
            self.hist = 0
        self.state = IDLE
        self.len = 0
        self.amp = 0
        self.wsum = 0
        self.peak = 0
        self.filter = 0

    def start(self, amplitude, filt):
        self.len = 0
        self.amp = amplitude
        self.wsum = 0
        self.peak = amplitude >> 4
        self.filter = filt

    def age(self):
        self.len += 1
        self.wsum += self.amp

    def add(self, amplitude, filt):
        self.amp += amplitude
        if (amplitude >> 4) > self.peak:
            self.peak = amplitude >> 4
            self.filter = filt


def pack_plot(fields):
    """Plot as (high word, low word)"""
    low = fields["range_centroid"] & 0x7FFF
    low |= (fields["azimuth"] & 0xFFFF) << 15
    low |= (fields["first"] & 0x7FF) << 31
    low |= (fields["extent"] & 0x7) << 42
    low |= (fields["dwells"] & 0x1F) << 45
    high = fields["amp"] & 0xFFFFF
    high |= (fields["peak"] & 0xFF) << 20
    high |= (fields["filter"] & 0x7) << 28
    high |= (fields["ssr_valid"] & 1) << 31
    high |= (fields["mode_3a"] & 0xFFF) << 32
    high |= (fields["mode_c_valid"] & 1) << 44
    high |= (fields["mode_c_alt"] & 0xFFF) << 45
    high |= (fields["cut"] & 1) << 57
    high |= (fields["split"] & 1) << 58
    high |= (fields["flush"] & 1) << 59
    return high, low


def make_reply(range_cell, azimuth, mode_3a, mode_c_alt=0, mode_c_valid=0, reserved=0):
    data = mode_3a & 0xFFF
    data |= (mode_c_alt & 0xFFF) << 12
    data |= (range_cell & 0x7FF) << 24
    data |= (azimuth & 0xFFFF) << 35
    data |= (mode_c_valid & 1) << 51
    data |= (reserved & 0xFFF) << 52
    return data


class PlxModel:
    """State of one ondes_plx between testbench commands"""

    def __init__(self):
        self.reset()

    # Resets and clears

    def reset(self):
        self.staging = dict(STAGING_RESET)
        self.active = Config(self.staging)
        self.apply_pending = False
        self.counters = {addr: 0 for addr in COUNTERS}
        self.store = []
        self.clear_core()

    def clear_core(self):
        self.records = [Record() for _ in range(2048)]
        self.azt = [0] * AZT_SIZE

    def soft_clear(self):
        self.clear_core()

    # Registers

    def write(self, addr, data, strobe=0xF):
        addr &= 0xFFC
        if addr in self.staging:
            mask = 0
            for byte in range(4):
                if strobe >> byte & 1:
                    mask |= 0xFF << (8 * byte)
            mask &= STAGING_FIELDS[addr]
            self.staging[addr] = (self.staging[addr] & ~mask | data & mask) & 0xFFFFFFFF
            return
        if addr == ADDR_CTRL:
            if data & 1:
                self.apply_pending = True
            if data & 2:
                self.soft_clear()
            return
        if addr in self.counters:
            self.counters[addr] = 0

    def read(self, addr):
        addr &= 0xFFC
        if addr == ADDR_ID:
            return ID_VALUE
        if addr in self.staging:
            return self.staging[addr]
        if addr in self.counters:
            return self.counters[addr] & 0xFFFFFFFF
        return 0

    def boundary(self):
        """Dwell boundary: copy a pending set, and flush on a length change"""
        if not self.apply_pending:
            return []
        self.apply_pending = False
        old_cells = self.active.cells
        self.active = Config(self.staging)
        if self.active.cells != old_cells:
            return self.flush(old_cells)
        return []

    # SSR replies

    def ssr_reply(self, data):
        self.counters[ADDR_SSR_REPLIES] += 1
        if len(self.store) == STORE_SIZE:
            self.counters[ADDR_SSR_OVERFLOW] += 1
            self.store.pop(0)
        self.store.append(data & ((1 << 52) - 1))

    def reply_matches(self, data, first, extent, dwells):
        cfg = self.active
        reply_range = (data >> 24) & 0x7FF
        reply_az = (data >> 35) & 0xFFFF
        if not first - cfg.range_win <= reply_range <= first + extent + cfg.range_win:
            return False
        low = (self.azt[dwells] - cfg.az_win) % 65536
        span = (self.azt[0] - self.azt[dwells]) % 65536 + 2 * cfg.az_win
        return span >= 65536 or (reply_az - low) % 65536 <= span

    # Plot forming

    def form_plot(self, stretch):
        amp = stretch["amp"]
        first = stretch["first"]
        centroid = (first << 4) + (stretch["rmom"] << 4) // amp
        mean_age = (stretch["wsum"] << 8) // amp
        q, f = mean_age >> 8, mean_age & 0xFF
        if q >= 31:
            azimuth = self.azt[31]
        else:
            d = signed16(self.azt[q] - self.azt[q + 1])
            azimuth = (self.azt[q] - ((d * f) >> 8)) % 65536
        fields = dict(range_centroid=centroid, azimuth=azimuth, first=first,
                      extent=stretch["extent"], dwells=stretch["dwells"], amp=amp,
                      peak=stretch["peak"], filter=stretch["filter"], ssr_valid=0,
                      mode_3a=0, mode_c_valid=0, mode_c_alt=0, cut=stretch["cut"],
                      split=stretch["split"], flush=stretch["flush"])
        for data in reversed(self.store):
            if self.reply_matches(data, first, stretch["extent"], stretch["dwells"]):
                fields.update(ssr_valid=1, mode_3a=data & 0xFFF,
                              mode_c_alt=(data >> 12) & 0xFFF,
                              mode_c_valid=(data >> 51) & 1)
                break
        return pack_plot(fields)

    # Stretch merge

    def merge(self, classes, cells, flush):
        """Stretches of the member cells, closed ones as plots"""
        plots = []
        members = []
        split_next = False

        def finish(group, split):
            records = [self.records[r] for r in group]
            cut = any(rec.len == LEN_CUT for rec in records)
            closing = flush or cut or all(classes[r] != CLASS_OPEN for r in group)
            if closing:
                first = group[0]
                peak_rec = records[0]
                for rec in records[1:]:
                    if rec.peak > peak_rec.peak:
                        peak_rec = rec
                stretch = dict(first=first, extent=len(group) - 1,
                               amp=sum(rec.amp for rec in records),
                               rmom=sum((r - first) * self.records[r].amp for r in group),
                               wsum=sum(rec.wsum for rec in records),
                               dwells=max(rec.len for rec in records),
                               peak=peak_rec.peak, filter=peak_rec.filter,
                               cut=int(cut), split=int(split), flush=int(flush))
                plots.append(self.form_plot(stretch))
                for rec in records:
                    rec.clear(keep_hist=True)
            else:
                for r, rec in zip(group, records):
                    rec.state = OPEN if classes[r] == CLASS_OPEN else PENDING

        split = False
        for r in range(cells):
            if classes[r] in (CLASS_OPEN, CLASS_ENDING):
                if not members:
                    split = split_next
                members.append(r)
                split_next = False
                if len(members) == 8 or r == cells - 1:
                    finish(members, split)
                    split_next = len(members) == 8
                    members = []
            else:
                split_next = False
                if members:
                    finish(members, split)
                    members = []
        return plots

    # Cell update

    def update_cell(self, rec, hit, magnitude, filt):
        cfg = self.active
        rec.hist = ((rec.hist << 1) | int(hit)) & 0xFF
        window = rec.hist & ((1 << cfg.n) - 1)
        passes = bin(window).count("1") >= cfg.m
        amplitude = max(1, magnitude >> 4)
        if rec.state == IDLE:
            if not hit:
                return CLASS_IDLE
            rec.start(amplitude, filt)
            rec.state = OPEN if passes else TENTATIVE
            return CLASS_OPEN if passes else CLASS_TENTATIVE
        if rec.state == TENTATIVE:
            rec.age()
            if hit:
                rec.add(amplitude, filt)
            if passes:
                rec.state = OPEN
                return CLASS_OPEN
            if rec.len >= cfg.n:
                if hit:
                    rec.start(amplitude, filt)
                    return CLASS_TENTATIVE
                rec.clear(keep_hist=True)
                return CLASS_IDLE
            return CLASS_TENTATIVE
        if rec.state == OPEN:
            rec.age()
            if hit:
                rec.add(amplitude, filt)
            return CLASS_OPEN if passes else CLASS_ENDING
        rec.age()
        return CLASS_ENDING

    # Dwell

    def dwell(self, x, received, azimuth, errors=0):
        """Process one dwell of x, which holds every cell of the active length"""
        cfg = self.active
        cells = cfg.cells
        assert x.shape[0] == cells
        received = np.asarray(received, dtype=bool)
        self.counters[ADDR_PROTOCOL_ERRORS] += errors
        self.azt = [azimuth & 0xFFFF] + self.azt[:AZT_SIZE - 1]
        x = np.where(received[:, None], x, 0)
        hits = cfar(x, received, cfg)
        flag, mag, filt = combine(x, hits)
        classes = [self.update_cell(self.records[r], flag[r], mag[r], filt[r])
                   for r in range(cells)]
        return self.merge(classes, cells, flush=False)

    def flush(self, old_cells):
        classes = []
        for r in range(old_cells):
            state = self.records[r].state
            classes.append(CLASS_ENDING if state in (OPEN, PENDING) else CLASS_IDLE)
        plots = self.merge(classes, old_cells, flush=True)
        for r in range(old_cells):
            self.records[r].clear()
        return plots
