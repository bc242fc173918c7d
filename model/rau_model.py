# Acton-RAU transaction model

import collections
import copy
import heapq

SLICES = 8
SLOTS = 64
COPIES = 64
WINDOWS = 4
LINE_WORDS = 8
MASK64 = (1 << 64) - 1

# Host opcodes
ADD, AND, OR, XOR, SMAX, SMIN, UMAX, UMIN, SWAP, CAS, RFO = range(11)
CFG = 15

# Scale-up line opcodes
READ = 10
WRITE = 11

# Host response kinds
ATOMIC, RFO_DATA, WB_DONE, CFG_DONE, ERROR, RECALL = range(6)

# Snoop results
RSP_I = 0
RSP_I_HELD = 1

# Down-link classes and slice buffers in beats
REQUEST, WRITEBACK, SNOOP, RESPONSE = range(4)
DOWN_BUFFERS = (2, 3, 2, 4)

# Up-link classes and top buffers in beats
HOST_RESPONSE, SNOOP_RESPONSE, FIRST_ISSUE, OTHER_REQUEST = range(4)
UP_BUFFERS = (3, 1, 2, 3)
UP_PRIORITY = (SNOOP_RESPONSE, FIRST_ISSUE, HOST_RESPONSE, OTHER_REQUEST)

# Channel buffers of the unit and credits of its partners
HOST_REQ_BUFFERS = 4
HOST_WB_BUFFERS = 2
HOST_SNP_BUFFERS = 2
SU_RSP_BUFFERS = 4
PARTNER_CREDITS = 31

SNOOP_HOLD_DEPTH = 4
RECALL_LEVEL = 4
OTHER_REQUEST_SHARE = 4

# Cycles from a sending register to the logic that acts on it
PIN = 1
LINK = 2
CREDIT = 2
HOST_OUTPUT = 2


class ModelError(Exception):
    pass


def slice_of(line):
    result = 0
    for i in range(14):
        result ^= (line >> (3 * i)) & 7
    return result


def to_signed(value, bits):
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def fetch_op(opcode, old, operand, compare, bits):
    mask = (1 << bits) - 1
    operand &= mask
    compare &= mask
    if opcode == ADD:
        return (old + operand) & mask
    if opcode == AND:
        return old & operand
    if opcode == OR:
        return old | operand
    if opcode == XOR:
        return old ^ operand
    if opcode == SMAX:
        return old if to_signed(old, bits) >= to_signed(operand, bits) else operand
    if opcode == SMIN:
        return old if to_signed(old, bits) <= to_signed(operand, bits) else operand
    if opcode == UMAX:
        return max(old, operand)
    if opcode == UMIN:
        return min(old, operand)
    if opcode == SWAP:
        return operand
    if opcode == CAS:
        return operand if old == compare else old
    raise ModelError("opcode %d is not an atomic" % opcode)


class HostRequest:
    def __init__(self, opcode, tag=0, address=0, operand=0, compare=0, size=64):
        self.opcode = opcode
        self.tag = tag
        self.address = address
        self.operand = operand
        self.compare = compare
        self.size = size
        self.node = 0
        self.native = 0

    @property
    def line(self):
        return self.address >> 6


class ConfigPacket:
    opcode = CFG

    def __init__(self, tag, window, enable, native, node, size_log2, base):
        self.tag = tag
        self.window = window
        self.enable = enable
        self.native = native
        self.node = node
        self.size_log2 = size_log2
        self.base = base


class Writeback:
    def __init__(self, line, data, tag=0):
        self.line = line
        self.data = list(data)
        self.tag = tag


class Snoop:
    def __init__(self, line, tag=0):
        self.line = line
        self.tag = tag


class HostResponse:
    def __init__(self, kind, tag, line=0, value=0, data=None, beats=1):
        self.kind = kind
        self.tag = tag
        self.line = line
        self.value = value
        self.data = data
        self.beats = beats
        self.cycle = None
        self.request = None


class SnoopResponse:
    beats = 1

    def __init__(self, tag, result):
        self.tag = tag
        self.result = result
        self.cycle = None


class ScaleUpRequest:
    def __init__(self, opcode, size, node, address, operand=0, compare=0, mask=0, data=None):
        self.opcode = opcode
        self.size = size
        self.node = node
        self.address = address
        self.operand = operand
        self.compare = compare
        self.mask = mask
        self.data = data
        self.tag = 0
        self.beats = 3 if opcode == WRITE else 1


class ScaleUpResponse:
    def __init__(self, opcode, tag, value=0, data=None):
        self.opcode = opcode
        self.tag = tag
        self.value = value
        self.data = data
        self.beats = 3 if opcode == READ else 1


class Window:
    def __init__(self):
        self.enable = False
        self.native = 0
        self.node = 0
        self.size_log2 = 47
        self.base = 0

    def hits(self, address):
        return self.enable and address >> self.size_log2 == self.base >> self.size_log2


class Operation:
    __slots__ = ("kind", "message", "line", "emulated", "value", "started", "copy")

    def __init__(self, kind, message, line):
        self.kind = kind
        self.message = message
        self.line = line
        self.emulated = False
        self.value = 0
        self.started = False
        self.copy = None
        if kind == ATOMIC and message.opcode != CAS:
            self.emulated = not (message.native >> message.opcode) & 1


class Entry:
    __slots__ = ("line", "active", "waiters", "waiting")

    def __init__(self, line, active):
        self.line = line
        self.active = active
        self.waiters = collections.deque()
        self.waiting = False


class Copy:
    __slots__ = ("line", "node", "data", "held", "recalled")

    def __init__(self, line, node):
        self.line = line
        self.node = node
        self.data = None
        self.held = False
        self.recalled = False


class Outgoing:
    __slots__ = ("message", "beats", "ready", "slot")

    def __init__(self, message, ready, slot):
        self.message = message
        self.beats = message.beats
        self.ready = ready
        self.slot = slot


class Slice:
    def __init__(self, unit, index, entries):
        self.unit = unit
        self.index = index
        self.entries = [None] * entries
        self.free_numbers = list(range(entries))
        self.lines = {}
        self.inbox = [collections.deque() for _ in range(4)]
        self.outbox = [collections.deque() for _ in range(4)]
        self.up_credits = list(UP_BUFFERS)
        self.free_slots = SLOTS
        self.parked = collections.deque()
        self.held_snoops = []
        self.copies = [None] * COPIES
        self.free_copies = COPIES
        self.copy_waiters = collections.deque()
        self.busy_entry_cycles = 0

    def deliver(self, kind, message):
        self.inbox[kind].append(message)

    def up_credit(self, kind, beats):
        self.up_credits[kind] += beats

    def busy(self):
        return (any(self.inbox) or any(self.outbox) or self.parked or self.lines
                or self.held_snoops or self.free_slots != SLOTS)

    def step(self, cycle):
        self.busy_entry_cycles += len(self.lines)
        if any(self.inbox) or self.parked:
            for take in (self.take_response, self.take_snoop, self.take_writeback,
                         self.take_request, self.rematch):
                if take(cycle):
                    break
        if self.free_copies <= RECALL_LEVEL:
            self.recall(cycle)
        self.send(cycle)

    # Table port

    def free_down(self, kind, beats, cycle):
        self.unit.schedule(cycle + CREDIT, self.unit.top.down_credit, self.index, kind, beats)

    def take_response(self, cycle):
        queue = self.inbox[RESPONSE]
        if not queue:
            return False
        response = queue.popleft()
        self.free_down(RESPONSE, response.beats, cycle)

        # Drop a response that no entry waits for
        number = response.tag & 63
        entry = self.entries[number] if number < len(self.entries) else None
        if entry is None or not entry.waiting:
            self.unit.dropped += 1
            return True
        entry.waiting = False
        operation = entry.active
        tag = operation.message.tag

        if operation.kind == RFO:
            line_copy = self.copies[operation.copy]
            line_copy.data = list(response.data)
            line_copy.held = True
            self.respond(HostResponse(RFO_DATA, tag, entry.line, data=list(response.data), beats=3), cycle)
            self.retire(number, cycle)
        elif operation.kind == WRITEBACK:
            self.respond(HostResponse(WB_DONE, tag, entry.line), cycle)
            self.free_copy(operation.copy, cycle)
            self.retire(number, cycle)
        elif not operation.emulated:
            self.respond(HostResponse(ATOMIC, tag, value=response.value), cycle)
            self.retire(number, cycle)
        elif not operation.started:
            operation.started = True
            operation.value = response.value
            self.loop_step(number, operation, cycle)
        elif response.value == operation.value:
            self.respond(HostResponse(ATOMIC, tag, value=operation.value), cycle)
            self.retire(number, cycle)
        else:
            operation.value = response.value
            self.loop_step(number, operation, cycle)
        return True

    def take_snoop(self, cycle):
        queue = self.inbox[SNOOP]
        if not queue:
            return False
        snoop = queue[0]
        if snoop.line in self.lines:
            if len(self.held_snoops) >= SNOOP_HOLD_DEPTH:
                return False
            # Wait for the last operation on the line so far, not for later ones
            entry = self.entries[self.lines[snoop.line]]
            last = entry.waiters[-1] if entry.waiters else entry.active
            self.held_snoops.append((snoop, last))
        else:
            self.outbox[SNOOP_RESPONSE].append(Outgoing(SnoopResponse(snoop.tag, RSP_I), cycle + 1, False))
        queue.popleft()
        self.free_down(SNOOP, 1, cycle)
        return True

    def take_writeback(self, cycle):
        queue = self.inbox[WRITEBACK]
        if not queue:
            return False
        message = queue[0]

        # Answer a writeback of a line without a copy at once
        if self.find_copy(message.line) is None:
            queue.popleft()
            self.free_down(WRITEBACK, 3, cycle)
            self.respond(HostResponse(ERROR, message.tag, message.line), cycle, slot=False)
            return True

        # Writebacks never park, because a parked RFO may wait for the copy that this writeback frees
        if not self.free_slots:
            return False
        number = self.lines.get(message.line)
        if number is None and not self.free_numbers:
            return False
        queue.popleft()
        self.free_down(WRITEBACK, 3, cycle)
        self.free_slots -= 1
        operation = Operation(WRITEBACK, message, message.line)
        if number is None:
            self.allocate(operation, False, cycle)
        else:
            self.entries[number].waiters.append(operation)
        return True

    def take_request(self, cycle):
        queue = self.inbox[REQUEST]
        if not queue or not self.free_slots:
            return False
        message = queue.popleft()
        self.free_down(REQUEST, 1, cycle)
        self.free_slots -= 1
        kind = RFO if message.opcode == RFO else ATOMIC
        operation = Operation(kind, message, message.line)
        if self.parked or not self.match(operation, True, cycle):
            self.parked.append(operation)
        return True

    def rematch(self, cycle):
        if not self.parked or not self.match(self.parked[0], False, cycle):
            return False
        self.parked.popleft()
        return True

    # Pending table

    def match(self, operation, first_issue, cycle):
        number = self.lines.get(operation.line)
        if number is not None:
            self.entries[number].waiters.append(operation)
            return True
        if operation.kind == RFO and not self.free_copies:
            return False
        return self.allocate(operation, first_issue, cycle)

    def allocate(self, operation, first_issue, cycle):
        if not self.free_numbers:
            return False
        number = heapq.heappop(self.free_numbers)
        self.entries[number] = Entry(operation.line, operation)
        self.lines[operation.line] = number
        if not self.start(number, operation, first_issue, cycle):
            self.retire(number, cycle)
        return True

    def start(self, number, operation, first_issue, cycle):
        entry = self.entries[number]
        message = operation.message

        # Atomic, native or as a compare-swap loop
        if operation.kind == ATOMIC:
            if operation.emulated:
                request = ScaleUpRequest(CAS, message.size, message.node, message.address)
            else:
                request = ScaleUpRequest(message.opcode, message.size, message.node, message.address,
                                         message.operand, message.compare)
            self.issue(number, request, first_issue, cycle)
            return True

        # Read for ownership
        if operation.kind == RFO:
            if self.find_copy(entry.line) is not None:
                self.respond(HostResponse(ERROR, message.tag), cycle)
                return False
            if not self.free_copies:
                self.copy_waiters.append(number)
                return True
            self.read_line(number, operation, first_issue, cycle)
            return True

        # Writeback of the changed words
        index = self.find_copy(entry.line)
        if index is None:
            self.respond(HostResponse(ERROR, message.tag, entry.line), cycle)
            return False
        line_copy = self.copies[index]
        mask = 0
        for word in range(LINE_WORDS):
            if message.data[word] != line_copy.data[word]:
                mask |= 1 << word
        if not mask:
            self.respond(HostResponse(WB_DONE, message.tag, entry.line), cycle)
            self.free_copy(index, cycle)
            return False
        operation.copy = index
        request = ScaleUpRequest(WRITE, 64, line_copy.node, entry.line << 6, mask=mask, data=list(message.data))
        self.issue(number, request, False, cycle)
        return True

    def loop_step(self, number, operation, cycle):
        message = operation.message
        new_value = fetch_op(message.opcode, operation.value, message.operand, message.compare, message.size)
        request = ScaleUpRequest(CAS, message.size, message.node, message.address, new_value, operation.value)
        self.issue(number, request, False, cycle)

    def issue(self, number, request, first_issue, cycle):
        request.tag = self.index << 6 | number
        self.entries[number].waiting = True
        kind = FIRST_ISSUE if first_issue else OTHER_REQUEST
        self.outbox[kind].append(Outgoing(request, cycle + 1, False))

    def retire(self, number, cycle):
        entry = self.entries[number]
        self.release_snoops(entry.active, cycle)

        # Start the next operation on the line
        while entry.waiters:
            operation = entry.waiters.popleft()
            entry.active = operation
            if self.start(number, operation, False, cycle):
                return
            self.release_snoops(operation, cycle)

        # Free the entry
        self.entries[number] = None
        heapq.heappush(self.free_numbers, number)
        del self.lines[entry.line]

    def release_snoops(self, operation, cycle):
        released = [held for held in self.held_snoops if held[1] is operation]
        for held in released:
            self.held_snoops.remove(held)
            self.outbox[SNOOP_RESPONSE].append(Outgoing(SnoopResponse(held[0].tag, RSP_I_HELD), cycle + 1, False))

    # Line copies

    def find_copy(self, line):
        for index, line_copy in enumerate(self.copies):
            if line_copy is not None and line_copy.line == line:
                return index
        return None

    def read_line(self, number, operation, first_issue, cycle):
        index = self.copies.index(None)
        message = operation.message
        self.copies[index] = Copy(operation.line, message.node)
        self.free_copies -= 1
        operation.copy = index
        request = ScaleUpRequest(READ, 64, message.node, operation.line << 6)
        self.issue(number, request, first_issue, cycle)

    def free_copy(self, index, cycle):
        self.copies[index] = None
        self.free_copies += 1
        while self.copy_waiters and self.free_copies:
            number = self.copy_waiters.popleft()
            self.read_line(number, self.entries[number].active, False, cycle)

    def recall(self, cycle):
        for line_copy in self.copies:
            if line_copy is not None and line_copy.held and not line_copy.recalled:
                line_copy.recalled = True
                self.respond(HostResponse(RECALL, 0, line_copy.line), cycle, slot=False)
                return

    # Up-link

    def respond(self, message, cycle, slot=True):
        self.outbox[HOST_RESPONSE].append(Outgoing(message, cycle + 1, slot))

    def send(self, cycle):
        for kind in UP_PRIORITY:
            queue = self.outbox[kind]
            if not queue or queue[0].ready > cycle or not self.up_credits[kind]:
                continue
            item = queue[0]
            self.up_credits[kind] -= 1
            item.beats -= 1
            if not item.beats:
                queue.popleft()
                if item.slot:
                    self.free_slots += 1
                self.unit.schedule(cycle + LINK, self.unit.top.receive_up, self.index, kind, item.message)
            return


class Top:
    def __init__(self, unit):
        self.unit = unit
        self.host_req = collections.deque()
        self.host_wb = collections.deque()
        self.host_snp = collections.deque()
        self.su_rsp = collections.deque()
        self.progress = {REQUEST: 0, WRITEBACK: 0, SNOOP: 0, RESPONSE: 0}
        self.windows = [Window() for _ in range(WINDOWS)]
        self.down_credits = [list(DOWN_BUFFERS) for _ in range(SLICES)]
        self.host_responses = [collections.deque() for _ in range(SLICES + 1)]
        self.snoop_responses = [collections.deque() for _ in range(SLICES)]
        self.first_issue = collections.deque()
        self.other_requests = collections.deque()
        self.host_rsp_credits = PARTNER_CREDITS
        self.host_snprsp_credits = PARTNER_CREDITS
        self.su_req_credits = PARTNER_CREDITS
        self.response_turn = 0
        self.snoop_turn = 0
        self.other_wait = 0
        self.stalled = 0

    # Inputs

    def receive_host(self, kind, message):
        (self.host_req, self.host_wb, self.host_snp)[kind].append(message)

    def receive_su_rsp(self, response):
        self.su_rsp.append(response)

    def receive_up(self, index, kind, message):
        if kind == HOST_RESPONSE:
            self.host_responses[index].append(message)
        elif kind == SNOOP_RESPONSE:
            self.snoop_responses[index].append(message)
        elif kind == FIRST_ISSUE:
            self.first_issue.append((index, message))
        else:
            self.other_requests.append((index, message))

    def down_credit(self, index, kind, beats):
        self.down_credits[index][kind] += beats

    def add_credit(self, name):
        setattr(self, name, getattr(self, name) + 1)

    def busy(self):
        return (self.host_req or self.host_wb or self.host_snp or self.su_rsp
                or any(self.host_responses) or any(self.snoop_responses)
                or self.first_issue or self.other_requests)

    def step(self, cycle):
        self.down_link(cycle)
        self.pack(cycle)
        self.merge(cycle)

    # Window decode and down-link

    def decode(self):
        message = self.host_req[0]
        if message.opcode == CFG:
            window = self.windows[message.window]
            window.enable = bool(message.enable)
            window.native = message.native & 0x1ff
            window.node = message.node
            window.size_log2 = message.size_log2
            window.base = message.base
            return CFG_DONE
        if message.opcode > RFO:
            return ERROR
        for window in self.windows:
            if window.hits(message.address):
                return window
        return ERROR

    def down_link(self, cycle):
        loaded = set()

        # Remote responses go first, then snoops, writebacks and requests
        if self.su_rsp:
            response = self.su_rsp[0]
            self.send_beat(self.su_rsp, RESPONSE, (response.tag >> 6) & 7, response, loaded, cycle)
        if self.host_snp:
            snoop = self.host_snp[0]
            self.send_beat(self.host_snp, SNOOP, slice_of(snoop.line), snoop, loaded, cycle)
        if self.host_wb:
            writeback = self.host_wb[0]
            self.send_beat(self.host_wb, WRITEBACK, slice_of(writeback.line), writeback, loaded, cycle)
        if not self.host_req:
            return

        # Answer configuration packets and requests outside every window in the top
        result = self.decode()
        if result in (CFG_DONE, ERROR):
            message = self.host_req.popleft()
            self.host_responses[SLICES].append(HostResponse(result, message.tag))
            self.unit.schedule(cycle + CREDIT, self.unit.host.credit, REQUEST)
            return

        # Attach the window state to the request
        message = copy.copy(self.host_req[0])
        message.node = result.node
        message.native = result.native
        if not self.send_beat(self.host_req, REQUEST, slice_of(message.line), message, loaded, cycle):
            self.stalled += 1

    def send_beat(self, queue, kind, index, message, loaded, cycle):
        if index in loaded or not self.down_credits[index][kind]:
            return False
        loaded.add(index)
        self.down_credits[index][kind] -= 1
        self.progress[kind] += 1
        beats = 3 if kind == WRITEBACK else getattr(message, "beats", 1)
        if self.progress[kind] < beats:
            return True
        self.progress[kind] = 0
        queue.popleft()
        self.unit.schedule(cycle + LINK, self.unit.slices[index].deliver, kind, message)
        if kind == RESPONSE:
            self.unit.schedule(cycle + CREDIT, self.unit.remote.credit)
        else:
            self.unit.schedule(cycle + CREDIT, self.unit.host.credit, kind)
        return True

    # Flit packer

    def pack(self, cycle):
        if not self.su_req_credits or not (self.first_issue or self.other_requests):
            return

        # Give other requests the first half after three cycles of waiting
        other_ready = bool(self.other_requests)
        if other_ready and (not self.first_issue or self.other_wait >= OTHER_REQUEST_SHARE - 1):
            order = (self.other_requests, self.first_issue)
        else:
            order = (self.first_issue, self.other_requests)

        # Pair two half-flit requests, never a line write
        flit = []
        for queue in order:
            kind = FIRST_ISSUE if queue is self.first_issue else OTHER_REQUEST
            while queue and len(flit) < 2:
                index, request = queue[0]
                if request.opcode == WRITE and flit:
                    break
                queue.popleft()
                flit.append((kind, index, request))
                if request.opcode == WRITE:
                    break
            if flit[0][2].opcode == WRITE:
                break

        # Count the cycles that other requests wait
        if other_ready:
            if any(kind == OTHER_REQUEST for kind, _, _ in flit):
                self.other_wait = 0
            else:
                self.other_wait += 1

        for kind, index, request in flit:
            self.unit.schedule(cycle + CREDIT, self.unit.slices[index].up_credit, kind, request.beats)
        self.su_req_credits -= 1
        self.unit.schedule(cycle + PIN, self.unit.remote.receive, [request for _, _, request in flit])

    # Response merge

    def merge(self, cycle):
        if self.host_rsp_credits:
            for offset in range(SLICES + 1):
                source = (self.response_turn + offset) % (SLICES + 1)
                queue = self.host_responses[source]
                if queue:
                    message = queue.popleft()
                    if source < SLICES:
                        self.unit.schedule(cycle + CREDIT, self.unit.slices[source].up_credit,
                                           HOST_RESPONSE, message.beats)
                    self.host_rsp_credits -= 1
                    self.unit.schedule(cycle + HOST_OUTPUT, self.unit.host.receive_response, message)
                    self.response_turn = source + 1
                    break

        if self.host_snprsp_credits:
            for offset in range(SLICES):
                source = (self.snoop_turn + offset) % SLICES
                queue = self.snoop_responses[source]
                if queue:
                    message = queue.popleft()
                    self.unit.schedule(cycle + CREDIT, self.unit.slices[source].up_credit, SNOOP_RESPONSE, 1)
                    self.host_snprsp_credits -= 1
                    self.unit.schedule(cycle + HOST_OUTPUT, self.unit.host.receive_snoop_response, message)
                    self.snoop_turn = source + 1
                    break


class Remote:
    def __init__(self, unit, round_trip, initial):
        self.unit = unit
        self.round_trip = round_trip
        self.initial = initial
        self.memory = {}
        self.native = {}
        self.pending = collections.deque()
        self.credits = SU_RSP_BUFFERS
        self.log = []

    def credit(self):
        self.credits += 1

    def read(self, node, word):
        key = (node, word)
        if key not in self.memory:
            self.memory[key] = self.initial(node, word) & MASK64
        return self.memory[key]

    def write(self, node, word, value):
        self.memory[(node, word)] = value & MASK64

    def poke_at(self, cycle, node, address, value):
        self.unit.schedule(cycle, self.write, node, address >> 3, value)

    def busy(self):
        return bool(self.pending)

    def receive(self, flit):
        cycle = self.unit.cycle
        self.unit.schedule(cycle + CREDIT, self.unit.top.add_credit, "su_req_credits")
        for request in flit:
            self.log.append((cycle, request))
            response = self.execute(request)
            self.pending.append((cycle + self.round_trip, response))

    def execute(self, request):
        node = request.node
        word = request.address >> 3

        # Line read and masked line write
        if request.opcode == READ:
            data = [self.read(node, word + i) for i in range(LINE_WORDS)]
            return ScaleUpResponse(READ, request.tag, data=data)
        if request.opcode == WRITE:
            for i in range(LINE_WORDS):
                if request.mask >> i & 1:
                    self.write(node, word + i, request.data[i])
            return ScaleUpResponse(WRITE, request.tag)

        # Fetch-and-operation on a 64-bit word or on the half that address bit 2 selects
        native = self.native.get(node, 0x1ff)
        if request.opcode != CAS and not (native >> request.opcode) & 1:
            raise ModelError("node %d does not execute opcode %d" % (node, request.opcode))
        stored = self.read(node, word)
        if request.size == 32:
            shift = 32 if request.address & 4 else 0
            old = (stored >> shift) & 0xffffffff
            new = fetch_op(request.opcode, old, request.operand, request.compare, 32)
            self.write(node, word, stored & ~(0xffffffff << shift) | new << shift)
        else:
            old = stored
            self.write(node, word, fetch_op(request.opcode, old, request.operand, request.compare, 64))
        return ScaleUpResponse(request.opcode, request.tag, value=old)

    def step(self, cycle):
        if self.pending and self.pending[0][0] <= cycle and self.credits:
            _, response = self.pending.popleft()
            self.credits -= 1
            self.unit.schedule(cycle + PIN, self.unit.top.receive_su_rsp, response)


class Host:
    def __init__(self, unit):
        self.unit = unit
        self.queues = (collections.deque(), collections.deque(), collections.deque())
        self.credits = [HOST_REQ_BUFFERS, HOST_WB_BUFFERS, HOST_SNP_BUFFERS]
        self.source = None
        self.outstanding = {}
        self.sent = []
        self.responses = []
        self.snoop_responses = []
        self.completed = 0
        self.on_response = None

    def request(self, message, cycle=0):
        self.queues[REQUEST].append((cycle, message))

    def writeback(self, message, cycle=0):
        self.queues[WRITEBACK].append((cycle, message))

    def snoop(self, message, cycle=0):
        self.queues[SNOOP].append((cycle, message))

    def credit(self, kind):
        self.credits[kind] += 1

    def busy(self):
        return any(self.queues) or bool(self.outstanding)

    def step(self, cycle):
        if self.source is not None and not self.queues[REQUEST]:
            self.queues[REQUEST].append((cycle, next(self.source)))
        for kind, queue in enumerate(self.queues):
            if not queue or queue[0][0] > cycle or not self.credits[kind]:
                continue
            _, message = queue.popleft()
            self.credits[kind] -= 1
            if kind != SNOOP:
                if message.tag in self.outstanding:
                    raise ModelError("tag %d is already in flight" % message.tag)
                self.outstanding[message.tag] = message
            self.sent.append((cycle, message))
            self.unit.schedule(cycle + PIN, self.unit.top.receive_host, kind, message)

    def receive_response(self, message):
        message.cycle = self.unit.cycle
        self.unit.schedule(self.unit.cycle + CREDIT, self.unit.top.add_credit, "host_rsp_credits")
        if message.kind != RECALL:
            message.request = self.outstanding.pop(message.tag, None)
            if message.request is None:
                raise ModelError("response to tag %d that is not in flight" % message.tag)
        if message.kind == ATOMIC:
            self.completed += 1
        self.responses.append(message)
        if self.on_response is not None:
            self.on_response(message)

    def receive_snoop_response(self, message):
        message.cycle = self.unit.cycle
        self.unit.schedule(self.unit.cycle + CREDIT, self.unit.top.add_credit, "host_snprsp_credits")
        self.snoop_responses.append(message)


class Unit:
    def __init__(self, entries=40, round_trip=400, initial=None):
        if not 24 <= entries <= 48:
            raise ValueError("ENTRIES must lie in 24 to 48")
        self.entries = entries
        self.cycle = 0
        self.events = collections.defaultdict(list)
        self.dropped = 0
        self.host = Host(self)
        self.top = Top(self)
        self.slices = [Slice(self, index, entries) for index in range(SLICES)]
        self.remote = Remote(self, round_trip, initial or (lambda node, word: 0))

    def schedule(self, cycle, function, *arguments):
        self.events[cycle].append((function, arguments))

    def step(self):
        cycle = self.cycle
        for function, arguments in self.events.pop(cycle, ()):
            function(*arguments)
        self.host.step(cycle)
        self.top.step(cycle)
        for unit_slice in self.slices:
            unit_slice.step(cycle)
        self.remote.step(cycle)
        self.cycle = cycle + 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def busy(self):
        return (self.events or self.host.busy() or self.top.busy() or self.remote.busy()
                or any(unit_slice.busy() for unit_slice in self.slices))

    def run_until_quiet(self, limit=100000):
        end = self.cycle + limit
        while self.busy():
            if self.cycle >= end:
                raise ModelError("unit still busy after %d cycles" % limit)
            self.step()
