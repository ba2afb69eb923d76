"""Partition model for the unit test of ulc_part."""

ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]
SUBCARRIERS = 3276
ANCHORS = 69


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, 1
    if value < low:
        return low, 1
    return value, 0


def rotate(i_value, q_value, angle):
    x = 4 * i_value
    y = 4 * q_value
    z = wrap(16 * angle, 16)
    if z >= 16384 or z < -16384:
        x, y, z = -x, -y, wrap(z - 32768, 16)
    for i in range(12):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), wrap(z - ATAN[i], 16)
        else:
            x, y, z = x + (y >> i), y - (x >> i), wrap(z + ATAN[i], 16)
    return x, y


def vector(i_value, q_value):
    x = 4 * i_value
    y = 4 * q_value
    z = 0
    if x < 0:
        x, y, z = -x, -y, -32768
    for i in range(12):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), wrap(z + ATAN[i], 16)
        else:
            x, y, z = x - (y >> i), y + (x >> i), wrap(z - ATAN[i], 16)
    return ((z + 8) >> 4) % 4096, x >> 3


def rotate_sample(value, angle):
    x, y = rotate(value[0], value[1], angle)
    i_value, i_sat = sat((x * 19898 + 65536) >> 17, 16)
    q_value, q_sat = sat((y * 19898 + 65536) >> 17, 16)
    return (i_value, q_value), i_sat + q_sat


def rotate_anchor(value, angle):
    x, y = rotate(value[0], value[1], angle)
    return ((x * 9949 + 65536) >> 17, (y * 9949 + 65536) >> 17)


def interpolate(a, b, j):
    c1 = (256 * j + 24) // 48
    c0 = 256 - c1
    weight = []
    saturations = 0
    for component in range(2):
        value, flag = sat((a[component] * c0 + b[component] * c1 + 2048) >> 12, 12)
        weight.append(value)
        saturations += flag
    return tuple(weight), saturations


class Port:
    def __init__(self):
        self.active = False
        self.active_buffer = 0
        self.complete = [0, 0]
        self.target = 1
        self.anchors = [None, None]
        self.slope = [0, 0]
        self.ready_cycle = None
        self.in_use = False
        self.use_anchors = None
        self.use_step = 0
        self.accumulator = 0

    def state(self):
        return (int(self.active) << 3) | (self.active_buffer << 2) | (self.complete[1] << 1) | self.complete[0]


class PartitionModel:
    """Cycle-ordered model. Packet completion is taken COMPLETE_DELAY cycles after the
    last anchor, and the test keeps decisions and k = 0 away from that instant."""

    COMPLETE_DELAY = 14
    READY_DELAY = 6
    GUARD = 30

    def __init__(self, spacing):
        self.spacing = spacing
        self.ports = [Port() for _ in range(4)]
        self.slopes = [0, 0, 0, 0]
        self.loop_gain = 2
        self.track_layer = 0
        self.mag_threshold = 0x100
        self.counters = {"sat": 0, "slot": 0, "spacing": 0, "symbol": 0}
        self.started = False
        self.last_accept = None
        self.k = 0
        self.symbol = 0
        self.long_counted = False
        self.slot_check = False
        self.packet = None
        self.pending = []
        self.psums = []
        self.reads = []
        self.critical = []

    # Anchor packets
    def anchor(self, cycle, first, last, port, index, layers):
        if first:
            self.packet_gain = self.loop_gain
            self.packet_layer = self.track_layer
            self.packet_threshold = self.mag_threshold
            state = self.ports[port]
            # A swap decided in this cycle has already been applied
            target = 1 - state.active_buffer
            state.target = target
            state.complete[target] = 0
            self.packet = {"port": port, "target": target, "slope": self.slopes[port], "raw": [], "previous": None}
        packet = self.packet
        packet["raw"].append(layers)
        angle, magnitude = vector(*layers[self.packet_layer])
        if packet["previous"] is not None:
            previous_angle, previous_magnitude = packet["previous"]
            if magnitude > self.packet_threshold and previous_magnitude > self.packet_threshold:
                step = wrap(angle - previous_angle, 12)
                slope = wrap(self.slopes[port], 12)
                slope = wrap(slope + (wrap(step - slope, 12) >> self.packet_gain), 12)
                self.slopes[port] = slope % 4096
        packet["previous"] = (angle, magnitude)
        if last:
            assert index == ANCHORS - 1 and len(packet["raw"]) == ANCHORS
            s = wrap(packet["slope"], 12)
            rotated = []
            for n, raw in enumerate(packet["raw"]):
                angle = wrap(-n * s, 12) % 4096
                rotated.append([rotate_anchor(value, angle) for value in raw])
            self.pending.append((cycle + self.COMPLETE_DELAY, port, packet["target"], rotated, s))
            self.critical.append(cycle + self.COMPLETE_DELAY)

    def complete_packets(self, cycle):
        for entry in [e for e in self.pending if e[0] <= cycle]:
            self.pending.remove(entry)
            _, port, target, rotated, s = entry
            state = self.ports[port]
            state.anchors[target] = rotated
            state.slope[target] = s
            state.complete[target] = 1
            if not state.active:
                state.active = True
                state.active_buffer = target
                state.ready_cycle = entry[0] + self.READY_DELAY

    # Samples
    def sample(self, cycle, first, symbol, data, psum_list):
        if self.last_accept is not None and cycle - self.last_accept < self.spacing:
            self.counters["spacing"] += 1
            return False
        if first:
            if self.started and self.k != SUBCARRIERS - 1:
                self.counters["symbol"] += 1
            self.started = True
            self.k = 0
            self.symbol = symbol
            self.long_counted = False
            if self.slot_check:
                if symbol != 0:
                    self.counters["slot"] += 1
                self.slot_check = False
            for state in self.ports:
                if state.active:
                    assert state.ready_cycle is not None and state.ready_cycle + self.GUARD <= cycle or state.in_use, "k = 0 too close to an activation"
                    state.in_use = True
                    state.use_anchors = state.anchors[state.active_buffer]
                    state.use_step = (state.slope[state.active_buffer] * 87381) >> 6
                state.accumulator = 0
        else:
            if not self.started:
                return False
            if self.k == SUBCARRIERS - 1:
                if not self.long_counted:
                    self.counters["symbol"] += 1
                    self.long_counted = True
                return False
            self.k += 1
            for state in self.ports:
                state.accumulator = wrap(state.accumulator + state.use_step, 28)
        self.last_accept = cycle
        k = self.k
        if k == 3264 and self.symbol == 13:
            for c in self.critical:
                assert abs(c - cycle) > self.GUARD, "decision too close to a packet completion"
            for state in self.ports:
                inactive = 1 - state.active_buffer
                if state.active and state.complete[inactive]:
                    state.complete[state.active_buffer] = 0
                    state.active_buffer = inactive
                    self.slot_check = True
        n = k // 48
        j = k % 48 if n < ANCHORS - 1 else 0
        sums = [[0, 0] for _ in range(4)]
        for port, state in enumerate(self.ports):
            angle = ((state.accumulator + 32768) >> 16) % 4096
            rotated, saturations = rotate_sample(data[port], angle)
            self.counters["sat"] += saturations
            for layer in range(4):
                if state.in_use:
                    a = state.use_anchors[n][layer]
                    b = state.use_anchors[min(n + 1, ANCHORS - 1)][layer]
                    weight, saturations = interpolate(a, b, j)
                    self.counters["sat"] += saturations
                else:
                    weight = (0, 0)
                sums[layer][0] += rotated[0] * weight[0] - rotated[1] * weight[1]
                sums[layer][1] += rotated[0] * weight[1] + rotated[1] * weight[0]
        for layer in range(4):
            psum_list.append((cycle, layer, int(first), self.symbol, sums[layer][0], sums[layer][1]))
        return True

    # Registers
    def write(self, address, data):
        names = {0x08: "sat", 0x09: "slot", 0x0A: "spacing", 0x0B: "symbol"}
        if address == 0x00:
            self.loop_gain = data & 7
        elif address == 0x01:
            self.track_layer = data & 3
        elif address == 0x02:
            self.mag_threshold = data & 0xFFFF
        elif address in names:
            self.counters[names[address]] = 0

    def read(self, address):
        names = {0x08: "sat", 0x09: "slot", 0x0A: "spacing", 0x0B: "symbol"}
        if address == 0x00:
            return self.loop_gain
        if address == 0x01:
            return self.track_layer
        if address == 0x02:
            return self.mag_threshold
        if 0x04 <= address <= 0x07:
            return self.slopes[address - 4] | (0xF000 if self.slopes[address - 4] & 0x800 else 0)
        if address in names:
            return min(self.counters[names[address]], 0xFFFF)
        if address == 0x0C:
            value = 0
            for port, state in enumerate(self.ports):
                value |= state.state() << (4 * port)
            return value
        return 0

    def run(self, events):
        """events: list of (cycle, kind, fields) in cycle order."""
        by_cycle = {}
        for event in events:
            by_cycle.setdefault(event[0], []).append(event)
        for cycle in sorted(by_cycle):
            self.complete_packets(cycle)
            group = by_cycle[cycle]
            for event in group:
                if event[1] == "S":
                    first, symbol, data = event[2]
                    self.sample(cycle, first, symbol, data, self.psums)
            for event in group:
                if event[1] == "A":
                    first, last, port, index, layers = event[2]
                    self.anchor(cycle, first, last, port, index, layers)
            for event in group:
                if event[1] == "W":
                    self.write(*event[2])
                elif event[1] == "R":
                    self.reads.append((cycle, event[2][0], self.read(event[2][0])))
