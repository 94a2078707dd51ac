from collections import deque

# DATAPATH CONSTANTS
BITS_PER_SYMBOL = {0: 2, 1: 3, 2: 4, 3: 2}
SYMBOLS_PER_WORD = {2: 16, 3: 10, 4: 8}
UNITY_GAIN = 0x40000000                  # 1.0 + j0 in Q2.14
READ_START = 6                           # the read starts at W0 + 6 - SKEW, two samples short of C = 8
MAX_SKEW = 243
FIFO_WORDS = 4

# LATENCIES IN CORE_CLK CYCLES
SHAPER_STAGES = 4                        # mapper register to shaper output register
PREDISTORTER_STAGES = 9                  # shaper output register to pd_data
INDEX_STAGE = 2                          # index_shift is used this many cycles after x
SELECT_STAGE = 5                         # pd_enable is used this many cycles after x
TABLE_VIEW_LAG = 2                       # x at cycle k sees table writes requested up to k+2
READ_LATENCY = 3

# REGISTER MAP
ADDR_CTRL = 0x200
ADDR_SKEW = 0x201
ADDR_INDEX_SHIFT = 0x202
ADDR_STATUS = 0x203
ADDR_CONST = 0x210
ADDR_COEF = 0x220


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate12(value):
    return max(-2048, min(2047, value))


def pack_iq(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def unpack_iq(word):
    return signed(word >> 12, 12), signed(word, 12)


def unpack_word(word, modulation):
    bits = BITS_PER_SYMBOL[modulation & 3]
    mask = (1 << bits) - 1
    return [(word >> (bits * j)) & mask for j in range(SYMBOLS_PER_WORD[bits])]


def map_symbol(constellation, symbol):
    """constellation entries hold I in bits 23:12 and Q in bits 11:0."""
    return unpack_iq(constellation[symbol])


def shaper_output(history, coefficients, phase, taps):
    """history[t] is s[k-t] as (I, Q); coefficients are signed Q1.15."""
    acc_i = sum(coefficients[2 * t + phase] * history[t][0] for t in range(taps))
    acc_q = sum(coefficients[2 * t + phase] * history[t][1] for t in range(taps))
    return saturate12((acc_i + (1 << 14)) >> 15), saturate12((acc_q + (1 << 14)) >> 15)


def table_index(i, q, index_shift):
    return min(255, (i * i + q * q) >> index_shift)


def gain_parts(word):
    return signed(word >> 16, 16), signed(word, 16)


def predistort(x0, x1, gain0, gain1):
    """y = x[n]*G0 + x[n-1]*G1 with Q2.14 gains, rounded to 12 bits."""
    g0r, g0i = gain_parts(gain0)
    g1r, g1i = gain_parts(gain1)
    real = x0[0] * g0r - x0[1] * g0i + x1[0] * g1r - x1[1] * g1i
    imag = x0[0] * g0i + x0[1] * g0r + x1[0] * g1i + x1[1] * g1r
    return saturate12((real + (1 << 13)) >> 14), saturate12((imag + (1 << 13)) >> 14)


def skew_start_address(anchor, skew):
    return (anchor + READ_START - skew) & 0xFF


def dac_source_cycle(align_cycle, skew, index):
    """Core cycle whose pd_data is the index-th DAC sample after align_dac."""
    return align_cycle + READ_START - skew + index


class LaneModel:
    """Cycle model of the lane's core_clk side, from the first cycle after reset."""

    def __init__(self, taps=6):
        assert 4 <= taps <= 8
        self.taps = taps
        self.cycle = 0

        # registers
        self.modulation = 0
        self.lane_enable = 0
        self.pd_enable = 0
        self.skew = 0
        self.index_shift = 15
        self.constellation = [0] * 16
        self.coefficients = [0] * (2 * taps)
        self.underflow = 0
        self.underflow_events = 0

        # tables: bus view and the predistorter's lagging view
        self.tables = [[0] * 256, [0] * 256]
        self.pd_tables = [[0] * 256, [0] * 256]
        self.pending_writes = deque()

        # ingress and unpacker
        self.fifo = deque()
        self.shifter = 0
        self.remaining = 0
        self.bits = 2
        self.phase = 0

        # mapper and shaper
        self.history = [(0, 0)] * taps
        self.mapped_valid = 0
        self.phase_select = 1
        self.coefficient_snapshot = [0] * (2 * taps)
        self.shaper_queue = deque([((0, 0), 0)] * SHAPER_STAGES)

        # predistorter, per cycle of the shaper output register
        self.x = []
        self.x_valid = []
        self.x_index = []
        self.pd_enable_log = []
        self.pd_queue = deque()

        # bus read return
        self.read_queue = deque([None] * READ_LATENCY)
        self.status_log = deque([0, 0])

        # skew FIFO write side
        self.write_addr = 0
        self.write_enable = 0
        self.anchor = 0
        self.align_cycles = []
        self.pd_log = []
        self.symbol_log = []

    # BUS
    def _config_read(self, addr):
        if ADDR_CONST <= addr < ADDR_CONST + 16:
            point = self.constellation[addr - ADDR_CONST]
            return ((point >> 12) & 0xFFF) << 16 | (point & 0xFFF)
        if ADDR_COEF <= addr < ADDR_COEF + 16:
            k = addr - ADDR_COEF
            return self.coefficients[k] & 0xFFFF if k < 2 * self.taps else 0
        if addr == ADDR_CTRL:
            return self.modulation | self.lane_enable << 2 | self.pd_enable << 3
        if addr == ADDR_SKEW:
            return self.skew
        if addr == ADDR_INDEX_SHIFT:
            return self.index_shift
        if addr == ADDR_STATUS:
            return self.underflow
        return 0

    def _config_write(self, addr, data, underflow_event):
        if addr == ADDR_CTRL:
            self.modulation = data & 3
            self.lane_enable = (data >> 2) & 1
            self.pd_enable = (data >> 3) & 1
        elif addr == ADDR_SKEW:
            self.skew = min(data, MAX_SKEW)
        elif addr == ADDR_INDEX_SHIFT:
            self.index_shift = data & 0x1F
        elif addr == ADDR_STATUS:
            if data & 1 and not underflow_event:
                self.underflow = 0
        elif ADDR_CONST <= addr < ADDR_CONST + 16:
            self.constellation[addr - ADDR_CONST] = ((data >> 16) & 0xFFF) << 12 | (data & 0xFFF)
        elif ADDR_COEF <= addr < ADDR_COEF + 2 * self.taps:
            self.coefficients[addr - ADDR_COEF] = signed(data, 16)

    def status_mask(self, addr):
        """STATUS bits that come from dac_clk (slip, aligned, level) are not modelled."""
        return 0xFFFF0001 if addr == ADDR_STATUS else 0xFFFFFFFF

    # CYCLE
    def step(self, in_valid=0, in_data=0, lrb_en=0, lrb_we=0, lrb_addr=0, lrb_wdata=0, align_start=0):
        n = self.cycle
        out = {}

        # outputs of this cycle
        out["in_ready"] = int(self.lane_enable and len(self.fifo) < FIFO_WORDS)
        pd_value, pd_valid = self._pd_output(n)
        out["pd_data"] = pd_value
        out["pd_valid"] = pd_valid
        self.pd_log.append((pd_value, pd_valid))
        read = self.read_queue.popleft()
        out["lrb_rvalid"] = int(read is not None)
        out["lrb_rdata"] = 0 if read is None else read[0]
        out["lrb_rmask"] = 0xFFFFFFFF if read is None else read[1]

        # symbol hand-off
        symbol_load = self.phase == 0
        have_symbol = self.lane_enable and self.remaining > 0
        symbol_valid = symbol_load and have_symbol
        underflow_event = symbol_load and self.lane_enable and self.remaining == 0
        symbol = self.shifter & ((1 << self.bits) - 1)
        # the next word loads in the cycle that takes the last symbol of a word
        pop = self.lane_enable and len(self.fifo) > 0 and (self.remaining == 0 or (symbol_valid and self.remaining == 1))
        push = in_valid and out["in_ready"]
        if symbol_load:
            self.symbol_log.append((n, symbol if symbol_valid else None))

        # bus request
        if lrb_en and not lrb_we:
            if lrb_addr < 0x200:
                value = self.tables[lrb_addr >> 8][lrb_addr & 0xFF]
                self.read_queue.append((value, 0xFFFFFFFF))
            else:
                self.read_queue.append(("config", lrb_addr))
        else:
            self.read_queue.append(None)
        # config reads are taken one cycle after the request
        if self.read_queue[-2] is not None and self.read_queue[-2][0] == "config":
            addr = self.read_queue[-2][1]
            self.read_queue[-2] = (self._config_read(addr), self.status_mask(addr))

        # shaper sample of this cycle, out of the output register four cycles on
        sample = shaper_output(self.history, self.coefficient_snapshot, self.phase_select, self.taps)
        self.shaper_queue.append((sample, self.mapped_valid))
        x, x_valid = self.shaper_queue.popleft()
        self.x.append(x)
        self.x_valid.append(x_valid)
        self.pd_enable_log.append(self.pd_enable)
        if n >= INDEX_STAGE:
            k = n - INDEX_STAGE
            self.x_index.append(table_index(*self.x[k], self.index_shift))

        # end of cycle: mapper and history
        if symbol_load:
            point = map_symbol(self.constellation, symbol) if symbol_valid else (0, 0)
            self.history = [point] + self.history[:-1]
            self.mapped_valid = int(symbol_valid)
        self.phase_select = 0 if symbol_load else 1
        self.coefficient_snapshot = list(self.coefficients)

        # end of cycle: unpacker
        if pop:
            word = self.fifo.popleft()
            self.shifter = word
            self.bits = BITS_PER_SYMBOL[self.modulation]
            self.remaining = SYMBOLS_PER_WORD[self.bits]
        elif symbol_valid:
            self.shifter >>= self.bits
            self.remaining -= 1
        if push:
            self.fifo.append(in_data & 0xFFFFFFFF)
        self.phase = 0 if align_start else 1 - self.phase

        # end of cycle: registers and tables
        if underflow_event:
            self.underflow = 1
            self.underflow_events += 1
        if lrb_en and lrb_we:
            if lrb_addr < 0x200:
                table = lrb_addr >> 8
                self.tables[table][lrb_addr & 0xFF] = lrb_wdata & 0xFFFFFFFF
                self.pending_writes.append((n, table, lrb_addr & 0xFF, lrb_wdata & 0xFFFFFFFF))
            else:
                self._config_write(lrb_addr, lrb_wdata & 0xFFFFFFFF, underflow_event)

        # end of cycle: skew FIFO write side
        if align_start:
            self.anchor = self.write_addr
            self.align_cycles.append(n)
        if self.write_enable:
            self.write_addr = (self.write_addr + 1) & 0xFF
        self.write_enable = 1

        self.cycle += 1
        return out

    def _pd_output(self, n):
        k = n - PREDISTORTER_STAGES
        while self.pending_writes and self.pending_writes[0][0] <= k + TABLE_VIEW_LAG:
            _, table, addr, data = self.pending_writes.popleft()
            self.pd_tables[table][addr] = data
        if k < 0:
            return 0, 0
        x0 = self.x[k]
        x1 = self.x[k - 1] if k >= 1 else (0, 0)
        index1 = self.x_index[k - 1] if k >= 1 else 0
        if self.pd_enable_log[k + SELECT_STAGE]:
            gain0 = self.pd_tables[0][self.x_index[k]]
            gain1 = self.pd_tables[1][index1]
        else:
            gain0, gain1 = UNITY_GAIN, 0
        y = predistort(x0, x1, gain0, gain1)
        return pack_iq(*y), self.x_valid[k]

    def collision_index(self, table):
        """Address that table's port B reads at the same edge as a write requested now."""
        t = self.cycle
        if table == 0:
            return table_index(*self.x[t - 2], self.index_shift) if t >= 2 else 0
        return self.x_index[t - 3] if t >= 3 else 0
