# Mudskipper-CPR reference model

from collections import deque

LANES = 4
STAGES = 17
TABLE_ENTRIES = 32
SLOTS = 8
HEADER_SYMBOLS = 90
DELAY_SYMBOLS = 512
QUEUE_DEPTH = 8
PILOT_ANGLE = 8192
TURN = 65536

# The specification bounds the frame-boundary write-back and load by 68 cycles
# without giving their exact length, so the model holds the sequencer busy for
# the whole bound. Only a frame shorter than the bound can see the difference.
SEQUENCE_CYCLES = 68

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
CORDIC_GAIN = 1.6467602581210654

MASK16 = 0xFFFF
MASK24 = 0xFFFFFF

# Port inputs of one cycle: valid, frame_start, pilot, modcod_valid, modcod, i, q
IDLE = (0, 0, 0, 0, 0, 0, 0)

# Event kinds
FRAME_START = 0
PILOT_ON = 1
PILOT_OFF = 2

# Symbol classes
HEADER = 0
PILOT = 1
DATA = 2
COAST = 3

# Register offsets
ID = 0x000
CORE = 0x004
MBOX_CMD = 0x010
MBOX_WDATA0 = 0x014
MBOX_WDATA1 = 0x018
MBOX_RDATA0 = 0x01C
MBOX_RDATA1 = 0x020
MBOX_STATUS = 0x024
SLOT_MAP = 0x040
CTRL = 0x100
STATUS = 0x104
FRAMES = 0x108
LANE_STRIDE = 0x20

ID_VALUE = 0x4D430100
MBOX_GO = 1 << 31
MBOX_WRITE = 1 << 16


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed16(value):
    value &= MASK16
    return value - TURN if value & 0x8000 else value


def learning_round(difference, shift):
    return (difference >> shift) + ((difference >> (shift - 1)) & 1)


def cordic(i, q):
    # Pre-rotate into the right half plane
    if i < 0:
        x, y, z = -i, -q, 32768
    else:
        x, y, z = i, q, 0
    x *= 8
    y *= 8

    # Rotate onto the x axis. X and Y never leave 18 bits for 12-bit inputs,
    # so they are not wrapped.
    for n, step in enumerate(ATAN):
        if y >= 0:
            x, y, z = x + (y >> n), y - (x >> n), z + step
        else:
            x, y, z = x - (y >> n), y + (x >> n), z - step
    return x & MASK16, z & MASK16


def slot_rings(word):
    """Return the (first, last) entries of each decision ring of a slot map word."""
    rings = ((word >> 9) & 3) + 1
    first = 0
    bounds = []
    for ring in range(rings):
        end = 4 * (((word >> (11 + 3 * ring)) & 7) + 1)
        bounds.append((first, end - 1))
        first = end
    return tuple(bounds)


def slot_map_word(modcod, ends, valid=True):
    """Build a SLOT_MAP word from a MODCOD and the ring ends in entries."""
    word = (modcod & 0xFF) | (int(valid) << 8) | ((len(ends) - 1) << 9)
    for ring, end in enumerate(ends):
        word |= ((end // 4) - 1) << (11 + 3 * ring)
    return word


def statistics_word(radius, angle, label, ring_radius):
    return ((radius & MASK16)
            | ((angle & 0x3FFFF) << 16)
            | ((label & 31) << 34)
            | ((ring_radius & MASK16) << 39))


class Control:
    """Lane copy of its CTRL register."""

    def __init__(self, word=0, gate_field=False):
        self.enable = bool(word & 1)
        self.kp = (word >> 1) & 15
        self.ki = (word >> 5) & 15
        self.learn = (word >> 9) & 7
        self.gate = (word >> 24) & 15 if gate_field else 0


class Symbol:
    """One valid symbol as it travels from the delay output to the dem_ ports."""

    __slots__ = ("i", "q", "frame_start", "pilot", "tag_valid", "tag",
                 "kind", "slot", "radius", "theta", "theta_c", "point",
                 "error", "prop")

    def __init__(self, i, q, frame_start, pilot):
        self.i = i
        self.q = q
        self.frame_start = frame_start
        self.pilot = pilot
        self.tag_valid = False
        self.tag = 0
        self.kind = HEADER
        self.slot = None
        self.radius = 0
        self.theta = 0
        self.theta_c = 0
        self.point = 0
        self.error = 0
        self.prop = 0


class AlignDelay:
    """Stages 1 to 4: the 256x48 SRAM, the event queue and the tag register."""

    def __init__(self):
        self.sram = [0] * 256
        self.event_overflow = False
        self.clear()

    def clear(self):
        self.wcnt = 0
        self.held_even = 0
        self.held_odd = 0
        self.queue = deque()
        self.previous_pilot = False
        self.delayed_pilot = False
        self.tag = 0
        self.tag_valid = False

    def push(self, position, kind):
        if len(self.queue) < QUEUE_DEPTH:
            self.queue.append((position, kind))
        else:
            self.event_overflow = True

    def step(self, sample):
        valid, frame_start, pilot, modcod_valid, modcod, i, q = sample
        symbol = None
        if valid:
            count = self.wcnt
            half = ((q & 0xFFF) << 12) | (i & 0xFFF)
            address = (count >> 1) & 0xFF

            # Read on even counts, write the pair on odd counts
            if count & 1:
                delayed = self.held_odd
                self.sram[address] = (half << 24) | self.held_even
            else:
                word = self.sram[address]
                delayed = word & MASK24
                self.held_odd = word >> 24
                self.held_even = half

            # Pop the events of the leaving symbol
            leaving = count ^ DELAY_SYMBOLS
            popped_start = False
            queue = self.queue
            while queue and queue[0][0] == leaving:
                kind = queue.popleft()[1]
                if kind == FRAME_START:
                    popped_start = True
                else:
                    self.delayed_pilot = kind == PILOT_ON

            # Push the events of the entering symbol
            if frame_start:
                self.push(count, FRAME_START)
            if pilot != self.previous_pilot:
                self.push(count, PILOT_ON if pilot else PILOT_OFF)
            self.previous_pilot = pilot
            self.wcnt = (count + 1) & 1023

            symbol = Symbol(signed(delayed, 12), signed(delayed >> 12, 12),
                            popped_start, self.delayed_pilot)

            if frame_start:
                self.tag_valid = False

        # Load the tag in any cycle
        if modcod_valid:
            self.tag = modcod & 0xFF
            self.tag_valid = True
        return symbol


class FrameTracker:
    """Stage 5: frame counter, symbol class and MODCOD slot look-up."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.in_frame = False
        self.counter = 0
        self.slot = None

    @staticmethod
    def lookup(symbol, slot_map):
        if not symbol.tag_valid:
            return None
        for slot, word in enumerate(slot_map):
            if word & 0x100 and (word & 0xFF) == symbol.tag:
                return slot
        return None

    def step(self, symbol, slot_map):
        if symbol is None:
            return None
        if symbol.frame_start:
            self.in_frame = True
            self.counter = 0
            self.slot = self.lookup(symbol, slot_map)
        if not self.in_frame:
            return None

        if self.counter < HEADER_SYMBOLS:
            symbol.kind = HEADER
        elif symbol.pilot:
            symbol.kind = PILOT
        elif self.slot is not None:
            symbol.kind = DATA
        else:
            symbol.kind = COAST
        symbol.slot = self.slot
        self.counter += 1
        return symbol


class PhaseLoop:
    """Stages D, F and N: derotation, PI filter and NCO."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.phi = 0
        self.acc = 0

    def derotate(self, symbol, phi):
        symbol.theta_c = (symbol.theta - (phi >> 8)) & MASK16

    def filter(self, symbol, kp, ki):
        error = symbol.error << 8
        self.acc = (self.acc + (error >> ki)) & MASK24
        symbol.prop = (error >> kp) & MASK24

    def advance(self, symbol, acc):
        self.phi = (self.phi + acc + symbol.prop) & MASK24


class Centroid:
    """Stage C: decision, centroid learning, statistics SRAM and its sequencer."""

    def __init__(self):
        self.sram = [0] * 256
        self.radius = [0] * TABLE_ENTRIES
        self.angle = [0] * TABLE_ENTRIES
        self.label = [0] * TABLE_ENTRIES
        self.ring_radius = [0] * 4
        self.frames_learned = 0
        self.frames_coasted = 0
        self.sequence_end = 0
        self.gated_writes = 0
        self.clear()

    def clear(self):
        self.pending = None
        self.frame_slot = None
        self.rings = ()
        self.angle_learn = False

    # Pending write
    def commit(self):
        pending = self.pending
        self.pending = None
        if pending is None:
            return
        index, radius, angle, ring, ring_radius, shut = pending
        if shut:
            self.gated_writes += 1
            return
        self.radius[index] = radius
        self.angle[index] = angle
        self.ring_radius[ring] = ring_radius

    # Frame boundary
    def write_back(self, slot, rings):
        # Entries past the last ring store the last ring's radius
        base = 32 * slot
        ring_of = [len(rings) - 1] * TABLE_ENTRIES
        for ring, (first, last) in enumerate(rings):
            for entry in range(first, last + 1):
                ring_of[entry] = ring
        for entry in range(TABLE_ENTRIES):
            ring = ring_of[entry]
            ring_radius = self.ring_radius[ring]
            self.sram[base + entry] = statistics_word(
                self.radius[entry], self.angle[entry], self.label[entry],
                ring_radius)

    def load(self, slot, rings):
        base = 32 * slot
        for entry in range(TABLE_ENTRIES):
            word = self.sram[base + entry]
            self.radius[entry] = word & MASK16
            self.angle[entry] = signed(word >> 16, 18)
            self.label[entry] = (word >> 34) & 31
        for ring, (first, _) in enumerate(rings):
            self.ring_radius[ring] = (self.sram[base + first] >> 39) & MASK16

    def frame_boundary(self, slot, cycle, slot_map):
        # Coast a frame whose start finds the sequencer busy, and start no
        # new sequence for it
        if cycle < self.sequence_end:
            slot = None
        elif self.frame_slot is not None or slot is not None:
            if self.frame_slot is not None:
                self.write_back(self.frame_slot, self.rings)
            if slot is not None:
                self.load(slot, slot_rings(slot_map[slot]))
            self.sequence_end = cycle + SEQUENCE_CYCLES

        self.frame_slot = slot
        self.rings = () if slot is None else slot_rings(slot_map[slot])
        self.angle_learn = False
        if slot is None:
            self.frames_coasted = (self.frames_coasted + 1) & MASK16
        else:
            self.frames_learned = (self.frames_learned + 1) & MASK16

    # Decision and speculative update
    def decide(self, symbol, shift, gate):
        r = symbol.radius
        theta = symbol.theta_c
        rings = self.rings
        ring_radius = self.ring_radius
        angle = self.angle

        # Pick the ring by the thresholds between adjacent rings
        ring = len(rings) - 1
        for j in range(len(rings) - 1):
            if 2 * r < ring_radius[j] + ring_radius[j + 1]:
                ring = j
                break
        first, last = rings[ring]

        # Place the symbol in the window of the ring, then find its sector
        closing = 2 * theta - angle[last] - angle[first] + TURN
        if closing < 0:
            wrap = 2 * TURN
        elif closing >= 2 * TURN:
            wrap = -2 * TURN
        else:
            wrap = 0
        winner = first
        for entry in range(first + 1, last + 1):
            if 2 * theta - angle[entry - 1] - angle[entry] + wrap >= 0:
                winner = entry

        # Form the update of the winner and of its ring
        error = signed16(theta - angle[winner])
        radius = (self.radius[winner]
                  + learning_round(r - self.radius[winner], shift)) & MASK16
        if self.angle_learn:
            new_angle = signed(angle[winner] + learning_round(error, shift), 18)
        else:
            new_angle = angle[winner]
        new_ring_radius = (ring_radius[ring]
                           + learning_round(r - ring_radius[ring], shift)) & MASK16

        # Judge the error against the bound in force at the decision
        shut = gate != 0 and (min(abs(error), 32767) >> 8) >= gate
        self.pending = (winner, radius, new_angle, ring, new_ring_radius, shut)
        symbol.point = self.label[winner]
        symbol.error = error

    def step(self, symbol, control, cycle, slot_map):
        self.commit()
        if symbol is None:
            return
        if symbol.frame_start:
            self.frame_boundary(symbol.slot, cycle, slot_map)

        kind = symbol.kind
        if kind == PILOT:
            symbol.error = signed16(symbol.theta_c - PILOT_ANGLE)
            self.angle_learn = True
        elif kind == DATA and self.frame_slot is not None:
            self.decide(symbol, control.learn + 4, control.gate)


class Lane:
    """One lane, advanced one clk_core cycle at a time."""

    def __init__(self, gate_field=False):
        self.gate_field = gate_field
        self.control = Control()
        self.slot_map = [0] * SLOTS
        self.delay = AlignDelay()
        self.tracker = FrameTracker()
        self.loop = PhaseLoop()
        self.centroid = Centroid()
        self.cycle = 0
        self.clear()

    def clear(self):
        self.pipe = [IDLE] + [None] * (STAGES - 1)
        self.delay.clear()
        self.tracker.clear()
        self.loop.clear()
        self.centroid.clear()
        self.delay.event_overflow = False
        self.centroid.frames_learned = 0
        self.centroid.frames_coasted = 0
        self.dem_valid = 0
        self.dem_point = 0
        self.dem_radius = 0
        self.dem_angle = 0
        self.freq_middle = 0
        self.freq_estimate = 0

    def reset(self):
        self.control = Control(0, self.gate_field)
        self.centroid.sequence_end = 0
        self.cycle = 0
        self.clear()

    def configure(self, word):
        control = Control(word, self.gate_field)
        if self.control.enable and not control.enable:
            self.clear()
        self.control = control

    def outputs(self):
        return (self.dem_valid, self.dem_point, self.dem_radius,
                self.dem_angle, self.freq_estimate)

    def step(self, sample):
        """Apply one cycle of port inputs and return the outputs after the edge."""
        if not self.control.enable:
            return self.outputs()
        self.cycle += 1
        control = self.control
        loop = self.loop
        phi = loop.phi
        acc = loop.acc

        # Shift the pipeline by one stage
        pipe = self.pipe
        pipe.pop()
        pipe.insert(0, sample)

        # Stage N and output registers
        symbol = pipe[16]
        if symbol is None:
            self.dem_valid = 0
        else:
            loop.advance(symbol, acc)
            self.dem_valid = 1
            self.dem_point = symbol.point
            self.dem_radius = symbol.radius >> 4
            self.dem_angle = symbol.theta_c >> 4
        self.freq_estimate = self.freq_middle
        self.freq_middle = acc >> 8

        # Stage F
        symbol = pipe[15]
        if symbol is not None:
            loop.filter(symbol, control.kp, control.ki)

        # Stage C
        self.centroid.step(pipe[14], control, self.cycle, self.slot_map)

        # Stage D
        symbol = pipe[13]
        if symbol is not None:
            loop.derotate(symbol, phi)

        # Stage 6, the whole CORDIC at once
        symbol = pipe[6]
        if symbol is not None:
            symbol.radius, symbol.theta = cordic(symbol.i, symbol.q)

        # Stage 5: hand the tag to a frame start leaving stage 4, clear on use
        symbol = pipe[5]
        if symbol is not None and symbol.frame_start:
            symbol.tag_valid = self.delay.tag_valid
            symbol.tag = self.delay.tag
            self.delay.tag_valid = False
        pipe[5] = self.tracker.step(symbol, self.slot_map)

        # Stage 1
        pipe[1] = self.delay.step(pipe[1])
        return self.outputs()

    def status_word(self):
        centroid = self.centroid
        return (int(self.tracker.in_frame)
                | (int(centroid.frame_slot is not None) << 1)
                | (int(self.delay.event_overflow) << 2)
                | (int(centroid.angle_learn) << 3)
                | ((centroid.frame_slot or 0) << 4)
                | (self.freq_estimate << 16))

    def frames_word(self):
        return self.centroid.frames_learned | (self.centroid.frames_coasted << 16)


class MudskipperCpr:
    """The lanes and the register block, with register accesses as functions."""

    def __init__(self, lanes=LANES, gate_field=False):
        self.gate_field = gate_field
        self.lanes = [Lane(gate_field) for _ in range(lanes)]
        self.fabric_reset()

    # Resets
    def fabric_reset(self):
        self.ctrl = [0] * len(self.lanes)
        self.slot_map = [0] * SLOTS
        self.mbox_cmd = 0
        self.mbox_wdata = [0, 0]
        self.mbox_rdata = [0, 0]
        self.mbox_status = 0

    def core_reset(self):
        """Reset every lane, then resend CTRL and the slot map as after release."""
        for lane, word in zip(self.lanes, self.ctrl):
            lane.reset()
            lane.slot_map = list(self.slot_map)
            lane.configure(word)

    # Mailbox
    def mailbox(self, lane, address, write=False, data=0):
        """Serve one mailbox command and return (error, read data)."""
        centroid = self.lanes[lane].centroid
        if write:
            if self.lanes[lane].control.enable:
                return True, 0
            centroid.sram[address & 0xFF] = data & ((1 << 64) - 1)
            return False, 0
        return False, centroid.sram[address & 0xFF]

    # Register accesses
    def write(self, address, data):
        """Write one AHB word and return False for an ERROR response."""
        data &= 0xFFFFFFFF
        lanes = len(self.lanes)
        if address & 3:
            return False
        if address == MBOX_CMD:
            lane = (data >> 8) & 7
            if lane >= lanes:
                return False
            self.mbox_cmd = data & 0x000107FF
            if data & MBOX_GO:
                write = bool(data & MBOX_WRITE)
                wdata = self.mbox_wdata[0] | (self.mbox_wdata[1] << 32)
                error, rdata = self.mailbox(lane, data & 0xFF, write, wdata)
                if not write:
                    self.mbox_rdata = [rdata & 0xFFFFFFFF, rdata >> 32]
                self.mbox_status = 2 | (int(error) << 2)
            return True
        if address in (MBOX_WDATA0, MBOX_WDATA1):
            self.mbox_wdata[(address - MBOX_WDATA0) // 4] = data
            return True
        if SLOT_MAP <= address < SLOT_MAP + 4 * SLOTS:
            slot = (address - SLOT_MAP) // 4
            self.slot_map[slot] = data & 0x7FFFFF
            for lane in self.lanes:
                lane.slot_map[slot] = self.slot_map[slot]
            return True
        lane, offset = divmod(address - CTRL, LANE_STRIDE)
        if address >= CTRL and lane < lanes and offset == 0:
            mask = 0x0F000FFF if self.gate_field else 0x00000FFF
            self.ctrl[lane] = data & mask
            self.lanes[lane].configure(self.ctrl[lane])
            return True
        if address in (ID, CORE, MBOX_RDATA0, MBOX_RDATA1, MBOX_STATUS):
            return True
        if address >= CTRL and lane < lanes and offset in (4, 8):
            return True
        return False

    def read(self, address):
        """Read one AHB word and return (OKAY, data)."""
        lanes = len(self.lanes)
        if address & 3:
            return False, 0
        simple = {
            ID: ID_VALUE | lanes,
            CORE: 0,
            MBOX_CMD: self.mbox_cmd,
            MBOX_WDATA0: self.mbox_wdata[0],
            MBOX_WDATA1: self.mbox_wdata[1],
            MBOX_RDATA0: self.mbox_rdata[0],
            MBOX_RDATA1: self.mbox_rdata[1],
            MBOX_STATUS: self.mbox_status,
        }
        if address in simple:
            return True, simple[address]
        if SLOT_MAP <= address < SLOT_MAP + 4 * SLOTS:
            return True, self.slot_map[(address - SLOT_MAP) // 4]
        lane, offset = divmod(address - CTRL, LANE_STRIDE)
        if address >= CTRL and lane < lanes:
            if offset == 0:
                return True, self.ctrl[lane]
            if offset == 4:
                return True, self.lanes[lane].status_word()
            if offset == 8:
                return True, self.lanes[lane].frames_word()
        return False, 0

    def step(self, samples):
        """Advance every lane by one clk_core cycle."""
        return [lane.step(sample) for lane, sample in zip(self.lanes, samples)]
