# ---------------------------------------------------------------------------
# brx_model.py  Reference model of the brx burst receiver
# ---------------------------------------------------------------------------

import binascii

import brx_8b10b as code
import brx_rs as rs

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

# Lanes
PORTS         = 4
WORD_BITS     = 20
SIGNAL_DETECT = 1 << WORD_BITS

# Frame data
PREAMBLE_LENGTH = 7
LLID_OFFSET     = 4
MIN_DATA        = 8
MAX_DATA        = 1673
COUNTED_DATA    = 1672

# Arrival times count lane words of 16 ns from the start of the lanes. The
# design samples mpcp_time 150 to 400 ns after the start delimiter's word,
# and the value may be one core cycle old, so the earliest is 8 quanta on.
MPCP_BASE          = 0x10000000
ARRIVAL_MIN_QUANTA = 8
RTT_TOLERANCE      = 25

# Ranging table and counters
RANGING_ENTRIES = 512
LLIDS_PER_PORT  = 128
COUNTER_MAX     = 0xFFFF

# Register map
REG_ID           = 0x000
REG_STATUS       = 0x001
REG_RTT_MAX      = 0x002
REG_DRIFT_LIMIT  = 0x003
REG_PORT_BASE    = 0x010
REG_DBA_DROPS    = 0x030
REG_TS_ERRORS    = 0x031
REG_DRIFT_EVENTS = 0x032
REG_RANGING      = 0x200

# Register values
ID_VALUE          = 0x42525801
RTT_MAX_RESET     = 0x0000FFFF
DRIFT_LIMIT_RESET = 0x00000008

PORT_COUNTERS = ("FRAMES", "CW_CORRECTED", "CW_UNCORRECTABLE", "ABORTS",
                 "OVERFLOWS", "CODE_ERRORS", "REPORTS", "REPORTS_BAD")

# Delimiters as (value, control) pairs
S_FEC = ((code.K28_5, True), (code.D6_4, False), (code.K28_5, True), (code.K27_7, True))
T_FEC = ((code.K29_7, True), (code.K23_7, True), (code.K28_5, True),
         (code.D10_1, False), (code.K29_7, True), (code.K23_7, True))
START     = (code.K27_7, True)
TERMINATE = (code.K29_7, True)

# Code groups needed to recognise an FEC delimiter
S_FEC_NEEDED = 3
T_FEC_NEEDED = 4

# Abort reasons
ABORT_SIGNAL = "signal"
ABORT_START  = "start"
ABORT_LENGTH = "length"
ABORT_RUNT   = "runt"

# MPCP REPORT
MPCP_TYPE         = (0x88, 0x08)
REPORT_OPCODE     = (0x00, 0x03)
REPORT_MIN_LENGTH = 64


def register_address(port, name):
    return REG_PORT_BASE + 8 * port + PORT_COUNTERS.index(name)


# ---------------------------------------------------------------------------
# Lane front end
# ---------------------------------------------------------------------------

class Symbol:
    __slots__ = ("value", "control", "error", "phase", "word")

    def __init__(self, value, control, error, phase, word):
        self.value = value
        self.control = control
        self.error = error
        self.phase = phase
        self.word = word

    def matches(self, character):
        return not self.error and (self.value, self.control) == character

    @property
    def errored(self):
        # Any control code group inside a frame is an errored data byte
        return self.error or self.control


class LaneFrame:
    def __init__(self, port, fec, start_word):
        self.port = port
        self.fec = fec
        self.start_word = start_word
        self.symbols = []
        self.data = []
        self.parity = []
        self.parity_needed = 0
        self.end_word = None
        self.aborted = None

    @property
    def length(self):
        return len(self.data)

    @property
    def codewords(self):
        return -(-len(self.data) // rs.DATA_LENGTH)


class Framer:
    IDLE       = "idle"
    FEC_DATA   = "fec data"
    FEC_PARITY = "fec parity"
    PLAIN_DATA = "plain data"

    def __init__(self, port):
        self.port = port
        self.state = self.IDLE
        self.history = []
        self.frame = None
        self.frames = []
        self.code_errors = 0

    @property
    def open(self):
        return self.state != self.IDLE

    def realigned(self):
        self.history = []

    def _open(self, fec, word):
        self.frame = LaneFrame(self.port, fec, word)
        self.frames.append(self.frame)
        self.state = self.FEC_DATA if fec else self.PLAIN_DATA

    def _close(self, word, reason=None):
        self.frame.end_word = word
        self.frame.aborted = reason
        self.frame = None
        self.state = self.IDLE

    def _drop_tail(self, count):
        # Symbols that turn out to be a delimiter, or lie past an abort,
        # leave the frame and its error count.
        if count <= 0:
            return
        for symbol in self.frame.symbols[-count:]:
            if symbol.errored:
                self.code_errors -= 1
        del self.frame.symbols[-count:]

    def _fec_start(self):
        window = self.history[-4:]
        if len(window) < 4 or window[0].phase != 0:
            return False
        hits = sum(symbol.matches(character) for symbol, character in zip(window, S_FEC))
        return hits >= S_FEC_NEEDED

    def _fec_end(self):
        window = self.frame.symbols[-6:]
        if len(window) < 6:
            return False
        hits = sum(symbol.matches(character) for symbol, character in zip(window, T_FEC))
        return hits >= T_FEC_NEEDED

    def push(self, symbol):
        self.history.append(symbol)
        del self.history[:-6]

        # Start delimiters
        if self._fec_start():
            if self.open:
                tail = self.frame.symbols[-3:]
                self._drop_tail(sum(1 for early in self.history[-4:-1]
                                    if any(early is kept for kept in tail)))
                self._close(symbol.word, ABORT_START)
            self._open(True, symbol.word)
            self.history = []
            return
        if self.state in (self.IDLE, self.PLAIN_DATA) and symbol.phase == 0 and symbol.matches(START):
            if self.open:
                self._close(symbol.word, ABORT_START)
            self._open(False, symbol.word)
            self.history = []
            return
        if not self.open:
            return

        # Frame content
        frame = self.frame
        if self.state == self.PLAIN_DATA and symbol.matches(TERMINATE):
            frame.data = frame.symbols
            if frame.length < MIN_DATA:
                self._close(symbol.word, ABORT_RUNT)
            else:
                self._close(symbol.word)
            return
        frame.symbols.append(symbol)
        if symbol.errored:
            self.code_errors += 1

        # An over-length frame keeps the errored code groups of its first
        # COUNTED_DATA bytes alone
        if self.state == self.PLAIN_DATA:
            if len(frame.symbols) > MAX_DATA:
                self._drop_tail(len(frame.symbols) - COUNTED_DATA)
                self._close(symbol.word, ABORT_LENGTH)
        elif self.state == self.FEC_DATA:
            if self._fec_end():
                self._drop_tail(6)
                frame.data = frame.symbols
                frame.symbols = []
                if frame.length < MIN_DATA:
                    self._close(symbol.word, ABORT_RUNT)
                else:
                    frame.parity_needed = rs.PARITY_LENGTH * frame.codewords
                    self.state = self.FEC_PARITY
            elif len(frame.symbols) > MAX_DATA + 5:
                self._drop_tail(len(frame.symbols) - COUNTED_DATA)
                self._close(symbol.word, ABORT_LENGTH)
        elif self.state == self.FEC_PARITY:
            if len(frame.symbols) == frame.parity_needed:
                frame.parity = frame.symbols
                self._close(symbol.word)

    def signal_lost(self, word):
        if self.open:
            self._close(word, ABORT_SIGNAL)
        self.history = []


def find_comma(bits, start, end):
    found = [index for index in (bits.find(code.COMMA_MINUS, start, end + 7),
                                 bits.find(code.COMMA_PLUS, start, end + 7)) if index >= 0]
    return min(found) if found else -1


def comma_disparity(bits, index):
    return code.MINUS if bits.startswith(code.COMMA_MINUS, index) else code.PLUS


class LaneFrontEnd:
    def __init__(self, port):
        self.port = port
        self.framer = Framer(port)

    def run(self, words):
        bits = []
        first_word = None
        for index, word in enumerate(words):
            if word & SIGNAL_DETECT:
                if first_word is None:
                    first_word = index
                bits.append(format(word & (SIGNAL_DETECT - 1), "020b"))
            elif first_word is not None:
                self._burst(first_word, "".join(bits))
                bits = []
                first_word = None
        if first_word is not None:
            self._burst(first_word, "".join(bits))
        return self.framer.frames

    def _burst(self, first_word, bits):
        framer = self.framer
        position = -1
        phase = 0
        disparity = None
        last_word = first_word + len(bits) // WORD_BITS - 1
        while True:
            # Comma alignment
            if position < 0:
                position = find_comma(bits, 0, len(bits))
                if position < 0:
                    break
                phase = 0
                disparity = comma_disparity(bits, position)
                framer.realigned()
            elif not framer.open:
                comma = find_comma(bits, position, position + 9)
                if comma >= 0 and (comma != position or phase != 0):
                    position = comma
                    phase = 0
                    disparity = comma_disparity(bits, position)
                    framer.realigned()
            if position + 10 > len(bits):
                break

            # Code group
            value, control, error, disparity = code.decode(int(bits[position:position + 10], 2), disparity)
            word = first_word + (position + 9) // WORD_BITS
            framer.push(Symbol(value, control, error, phase, word))
            position += 10
            phase ^= 1
        framer.signal_lost(last_word)


# ---------------------------------------------------------------------------
# Decoder and MAC stream
# ---------------------------------------------------------------------------

class Codeword:
    def __init__(self, index, received, decoded):
        self.index = index
        self.received = received
        self.decoded = decoded

    @property
    def status(self):
        return self.decoded.status


class Delivery:
    def __init__(self, lane_frame, data, err, codewords):
        self.lane_frame = lane_frame
        self.port = lane_frame.port
        self.fec = lane_frame.fec
        self.data = data
        self.err = err
        self.codewords = codewords
        self.llid = (data[LLID_OFFSET] << 8) | data[LLID_OFFSET + 1]
        self.payload = data[PREAMBLE_LENGTH:]
        self.arrival = None
        self.report = None

    @property
    def end_word(self):
        return self.lane_frame.end_word

    @property
    def start_word(self):
        return self.lane_frame.start_word

    def beats(self):
        result = []
        payload = self.payload
        count = -(-len(payload) // 8)
        for beat in range(count):
            lanes = payload[8 * beat:8 * beat + 8]
            last = beat == count - 1
            result.append({
                "port": self.port,
                "sof": beat == 0,
                "eof": last,
                "err": self.err and last,
                "be": (1 << len(lanes)) - 1,
                "llid": self.llid,
                "data": sum(byte << (8 * lane) for lane, byte in enumerate(lanes)),
            })
        return result


def decode_frame(lane_frame):
    data = [symbol.value for symbol in lane_frame.data]
    if not lane_frame.fec:
        err = any(symbol.errored for symbol in lane_frame.data)
        return Delivery(lane_frame, data, err, [])
    parity = [symbol.value for symbol in lane_frame.parity]
    codewords = []
    corrected = []
    for index in range(lane_frame.codewords):
        chunk = data[rs.DATA_LENGTH * index:rs.DATA_LENGTH * (index + 1)]
        received = chunk + parity[rs.PARITY_LENGTH * index:rs.PARITY_LENGTH * (index + 1)]
        decoded = rs.decode(received)
        codewords.append(Codeword(index, received, decoded))
        corrected += decoded.data if decoded.status == rs.CORRECTED else chunk
    err = any(codeword.status == rs.UNCORRECTABLE for codeword in codewords)
    return Delivery(lane_frame, corrected, err, codewords)


# ---------------------------------------------------------------------------
# REPORT parser
# ---------------------------------------------------------------------------

def fcs_good(frame):
    if len(frame) < 5:
        return False
    expected = binascii.crc32(bytes(frame[:-4]))
    return int.from_bytes(bytes(frame[-4:]), "little") == expected


def append_fcs(frame):
    return list(frame) + list(binascii.crc32(bytes(frame)).to_bytes(4, "little"))


def is_report(frame):
    return (len(frame) >= REPORT_MIN_LENGTH and tuple(frame[12:14]) == MPCP_TYPE
            and tuple(frame[14:16]) == REPORT_OPCODE)


class Report:
    def __init__(self, delivery, rtt, ts_error, drift, first, queues, request, entry):
        self.port = delivery.port
        self.index = delivery.llid & (LLIDS_PER_PORT - 1)
        self.rtt = rtt
        self.ts_error = ts_error
        self.drift = drift
        self.first = first
        self.queues = queues
        self.request = request
        self.entry = entry

    @property
    def word(self):
        return ((self.port << 46) | (self.index << 39) | (int(self.ts_error) << 38) |
                (int(self.drift) << 37) | (int(self.first) << 36) | (self.queues << 32) |
                ((self.rtt & 0xFFFF) << 16) | self.request)


# ---------------------------------------------------------------------------
# Block
# ---------------------------------------------------------------------------

class Result:
    def __init__(self, lane_frames, deliveries, reports, ranging, registers):
        self.lane_frames = lane_frames
        self.deliveries = deliveries
        self.reports = reports
        self.ranging = ranging
        self.registers = registers

    def port_deliveries(self, port):
        return [delivery for delivery in self.deliveries if delivery.port == port]


class BrxModel:
    def __init__(self):
        self.rtt_max = RTT_MAX_RESET
        self.drift_limit = DRIFT_LIMIT_RESET
        self.ranging = [0] * RANGING_ENTRIES
        self.counters = {}

    def write_register(self, address, value):
        value &= 0xFFFFFFFF
        if address == REG_RTT_MAX:
            self.rtt_max = value
        elif address == REG_DRIFT_LIMIT:
            self.drift_limit = value
        elif REG_RANGING <= address < REG_RANGING + RANGING_ENTRIES:
            self.ranging[address - REG_RANGING] = value
        elif address in self.counter_addresses():
            self.counters[address] = 0

    def counter_addresses(self):
        addresses = [REG_PORT_BASE + index for index in range(8 * PORTS)]
        return addresses + [REG_DBA_DROPS, REG_TS_ERRORS, REG_DRIFT_EVENTS]

    def read_register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_RTT_MAX:
            return self.rtt_max
        if address == REG_DRIFT_LIMIT:
            return self.drift_limit
        if REG_RANGING <= address < REG_RANGING + RANGING_ENTRIES:
            return self.ranging[address - REG_RANGING]
        return self.counters.get(address, 0)

    def _count(self, address, amount=1):
        self.counters[address] = min(COUNTER_MAX, self.counters.get(address, 0) + amount)

    def run(self, lanes, arrival_extra=None):
        # Lane front ends
        lane_frames = []
        for port, words in enumerate(lanes):
            front_end = LaneFrontEnd(port)
            frames = front_end.run(words)
            lane_frames.append(frames)
            self._count(register_address(port, "CODE_ERRORS"), front_end.framer.code_errors)
            aborts = sum(1 for frame in frames if frame.aborted)
            self._count(register_address(port, "ABORTS"), aborts)

        # Decoder, in the order in which the frames completed
        deliveries = []
        for frames in lane_frames:
            for frame in frames:
                if frame.aborted is None:
                    delivery = decode_frame(frame)
                    extra = arrival_extra(delivery) if arrival_extra else 0
                    delivery.arrival = (MPCP_BASE + frame.start_word + ARRIVAL_MIN_QUANTA + extra) & 0xFFFFFFFF
                    deliveries.append(delivery)
        deliveries.sort(key=lambda delivery: (delivery.end_word, delivery.port))

        reports = []
        for delivery in deliveries:
            port = delivery.port
            self._count(register_address(port, "FRAMES"))
            for codeword in delivery.codewords:
                if codeword.status == rs.CORRECTED:
                    self._count(register_address(port, "CW_CORRECTED"))
                elif codeword.status == rs.UNCORRECTABLE:
                    self._count(register_address(port, "CW_UNCORRECTABLE"))
            report = self._report(delivery)
            if report:
                reports.append(report)

        registers = {address: self.read_register(address)
                     for address in [REG_ID, REG_RTT_MAX, REG_DRIFT_LIMIT] + self.counter_addresses()}
        return Result(lane_frames, deliveries, reports, list(self.ranging), registers)

    def _report(self, delivery):
        frame = delivery.payload
        if not is_report(frame):
            return None
        port = delivery.port
        if delivery.err or not fcs_good(frame):
            self._count(register_address(port, "REPORTS_BAD"))
            return None
        self._count(register_address(port, "REPORTS"))

        # Fields
        timestamp = int.from_bytes(bytes(frame[16:20]), "big")
        bitmap = frame[21]
        queues = bin(bitmap).count("1")
        request = 0
        for queue in range(queues):
            request += int.from_bytes(bytes(frame[22 + 2 * queue:24 + 2 * queue]), "big")
        request = min(request, 0xFFFF)

        # Timestamp check and ranging entry
        rtt = (delivery.arrival - timestamp) & 0xFFFFFFFF
        ts_error = rtt > (self.rtt_max & 0xFFFF)
        entry = port * LLIDS_PER_PORT + (delivery.llid & (LLIDS_PER_PORT - 1))
        old = self.ranging[entry]
        valid = bool(old >> 31)
        stored = old & 0xFFFF
        drift = valid and abs((rtt & 0xFFFF) - stored) > (self.drift_limit & 0xFFFF)
        count = ((old >> 16) + 1) & 0xFF
        new = (old & 0x7F000000) | (count << 16)
        if ts_error:
            new |= old & 0x8000FFFF
        else:
            new |= 0x80000000 | (rtt & 0xFFFF)
        self.ranging[entry] = new

        if ts_error:
            self._count(REG_TS_ERRORS)
        if drift:
            self._count(REG_DRIFT_EVENTS)
        delivery.report = Report(delivery, rtt, ts_error, drift, not valid, queues, request, entry)
        return delivery.report
