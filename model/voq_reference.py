# ------------------------------------------------------------------
# voq_reference.py    Transaction-level reference model of the block
# ------------------------------------------------------------------

from collections import deque

CLASSES = 8
DESCRIPTORS = 4096
DEFICIT_BITS = 18
DEFICIT_MAX = (1 << (DEFICIT_BITS - 1)) - 1
DEFICIT_MIN = -(1 << (DEFICIT_BITS - 1))
XOFF_REFRESH = 8

REFUSE_LIMIT = 1
REFUSE_EMPTY = 2
REFUSE_QUEUE = 3

# SEC-DED columns: data bit j is the j-th 7-bit value of weight
# three in ascending order, check bit r is the unit column r.
DATA_COLUMNS = [v for v in range(128) if bin(v).count("1") == 3][:32]
CHECK_COLUMNS = [1 << r for r in range(7)]


def secded_encode(data):
    check = 0
    for j, column in enumerate(DATA_COLUMNS):
        if (data >> j) & 1:
            check ^= column
    return (check << 32) | (data & 0xFFFFFFFF)


def secded_decode(word):
    """Return (data, corrected, uncorrectable) for a 39-bit word."""
    data = word & 0xFFFFFFFF
    syndrome = secded_encode(data) >> 32 ^ (word >> 32)
    if syndrome == 0:
        return data, False, False
    if syndrome in CHECK_COLUMNS:
        return data, True, False
    if syndrome in DATA_COLUMNS:
        return data ^ (1 << DATA_COLUMNS.index(syndrome)), True, False
    return data, False, True


class Register:
    QUANTUM = 0x000
    LIMIT = 0x200
    PENDING = 0x400
    CLASS_WEIGHT = 0x600
    CREDIT_LIMIT = 0x620
    BP_TICK = 0x624
    STATUS = 0x628
    FREE_COUNT = 0x62C
    OUTSTANDING = 0x630
    INJECT = 0x634
    ENQ_COUNT = 0x640
    DEQ_COUNT = 0x644
    REFUSE_LIMIT_COUNT = 0x648
    REFUSE_EMPTY_COUNT = 0x64C
    REFUSE_QUEUE_COUNT = 0x650
    ECC_CORRECTED_COUNT = 0x654
    ECC_UNCORRECTABLE_COUNT = 0x658
    CREDIT_ERROR_COUNT = 0x65C
    XOFF = 0x680


COUNTERS = {
    Register.ENQ_COUNT: "enq",
    Register.DEQ_COUNT: "deq",
    Register.REFUSE_LIMIT_COUNT: "refuse_limit",
    Register.REFUSE_EMPTY_COUNT: "refuse_empty",
    Register.REFUSE_QUEUE_COUNT: "refuse_queue",
    Register.ECC_CORRECTED_COUNT: "ecc_corrected",
    Register.ECC_UNCORRECTABLE_COUNT: "ecc_uncorrectable",
    Register.CREDIT_ERROR_COUNT: "credit_error",
}


class VoqReference:
    """The block at its ports, one transaction at a time.

    Grants and deliveries are separate calls, so a caller can hold up
    to three grants of a queue uncharged as the pipeline does.
    """

    def __init__(self, members=16):
        assert 8 <= members <= 16
        self.members = members
        self.queues = members * CLASSES
        self.reset_core()

    # ==============================================================
    # Resets
    # ==============================================================

    def reset_core(self):
        self.quantum = [27648] * 128
        self.limit = [512] * 128
        self.class_weight = [1] * CLASSES
        self.credit_limit = 16
        self.bp_tick = 1024
        self.inject = 0

        self.free = deque(range(DESCRIPTORS))
        self.lists = [deque() for _ in range(128)]
        self.memory = {}
        self.pending = [0] * 128
        self.deficit = [0] * 128
        self.in_flight = [deque() for _ in range(128)]

        self.xoff = [0] * 16
        self.timer = [[0] * CLASSES for _ in range(16)]
        self.prescaler = 0

        self.outstanding = 0
        self.credits_enabled = False
        self.link_error = False
        self.bist_mode = False

        self.last_member = [None] * CLASSES
        self.last_class = None
        self.budget = [0] * CLASSES
        self.counts = {name: 0 for name in COUNTERS.values()}

    # ==============================================================
    # Enqueue and admission
    # ==============================================================

    def enqueue(self, queue, descriptor):
        """Return ("accept", index) or ("refuse", reason)."""
        assert 0 <= queue < 128
        if self.link_error or self.bist_mode:
            raise RuntimeError("enqueue while enq_ready is held low")
        member = queue >> 3
        if member >= self.members:
            self.counts["refuse_queue"] += 1
            return ("refuse", REFUSE_QUEUE)
        if self.pending[queue] >= self.limit[queue]:
            self.counts["refuse_limit"] += 1
            return ("refuse", REFUSE_LIMIT)
        if not self.free:
            self.counts["refuse_empty"] += 1
            return ("refuse", REFUSE_EMPTY)

        index = self.free.popleft()
        word = secded_encode(descriptor)
        if self.inject & (1 << 16):
            word ^= 1 << (self.inject & 0x3F)
        if self.inject & (1 << 17):
            word ^= 1 << ((self.inject >> 8) & 0x3F)
        self.inject &= ~((1 << 16) | (1 << 17))
        self.memory[index] = word
        self.lists[queue].append(index)
        self.pending[queue] += 1
        self.counts["enq"] += 1
        return ("accept", index)

    # ==============================================================
    # Scheduler
    # ==============================================================

    def is_xoff(self, queue):
        return bool((self.xoff[queue >> 3] >> (queue & 7)) & 1)

    def credit_available(self):
        return self.credits_enabled and self.outstanding < self.credit_limit

    def eligible(self, queue):
        return (self.pending[queue] != 0 and self.deficit[queue] > 0
                and not self.is_xoff(queue) and self.credit_available()
                and not self.link_error and not self.bist_mode)

    def refill(self):
        """Refill event of the frame's cycle without a grant."""
        refilled = []
        for cls in range(CLASSES):
            waiting = [q for q in range(cls, self.queues, CLASSES)
                       if self.pending[q] != 0 and not self.is_xoff(q)]
            if waiting and all(self.deficit[q] <= 0 for q in waiting):
                for q in waiting:
                    value = self.deficit[q] + self.quantum[q]
                    self.deficit[q] = min(value, DEFICIT_MAX)
                refilled.append(cls)
        return refilled

    def _pick_member(self, cls):
        last = self.last_member[cls]
        start = 0 if last is None else last + 1
        for step in range(16):
            member = (start + step) % 16
            queue = member * CLASSES + cls
            if member < self.members and self.eligible(queue):
                return member
        return None

    def grant(self):
        """One grant slot: return the granted queue or None."""
        requesting = [cls for cls in range(CLASSES)
                      if self._pick_member(cls) is not None]
        if not requesting:
            return None
        pool = [cls for cls in requesting if self.budget[cls] > 0]
        if not pool:
            self.budget = [w if w else 1 for w in self.class_weight]
            pool = requesting
        above = [cls for cls in pool
                 if self.last_class is None or cls > self.last_class]
        cls = min(above) if above else min(pool)
        self.budget[cls] -= 1
        self.last_class = cls

        member = self._pick_member(cls)
        self.last_member[cls] = member
        queue = member * CLASSES + cls
        self.pending[queue] -= 1
        self.outstanding += 1
        self.in_flight[queue].append(self.lists[queue].popleft())
        return queue

    def deliver(self, queue):
        """Descriptor read of the oldest grant of queue: deq_data fields."""
        index = self.in_flight[queue].popleft()
        data, corrected, uncorrectable = secded_decode(self.memory.pop(index))
        length = data >> 18
        self.deficit[queue] = max(self.deficit[queue] - length, DEFICIT_MIN)
        self.free.append(index)
        self.counts["deq"] += 1
        if corrected:
            self.counts["ecc_corrected"] += 1
        if uncorrectable:
            self.counts["ecc_uncorrectable"] += 1
        return {"descriptor": data, "queue": queue,
                "corrected": corrected, "uncorrectable": uncorrectable}

    def step(self):
        """Refill, grant and deliver at once: None or the output."""
        self.refill()
        queue = self.grant()
        if queue is None:
            return None
        return self.deliver(queue)

    # ==============================================================
    # Credits and backpressure
    # ==============================================================

    def credit(self):
        if not self.credits_enabled:
            return
        if self.outstanding == 0:
            self.counts["credit_error"] += 1
            return
        self.outstanding -= 1

    def tx_empty(self, level):
        if level:
            self.credits_enabled = True

    def backpressure(self, word):
        member = word & 0xF
        select = (word >> 4) & 0xFF
        state = (word >> 12) & 0xFF
        if member >= self.members:
            return
        for cls in range(CLASSES):
            if not (select >> cls) & 1:
                continue
            if (state >> cls) & 1:
                self.xoff[member] |= 1 << cls
                self.timer[member][cls] = XOFF_REFRESH
            else:
                self.xoff[member] &= ~(1 << cls)

    def cycles(self, count):
        """Advance the refresh prescaler by count core cycles."""
        if self.bp_tick == 0:
            return
        for _ in range(count):
            self.prescaler += 1
            if self.prescaler < self.bp_tick:
                continue
            self.prescaler = 0
            for member in range(16):
                for cls in range(CLASSES):
                    if not (self.xoff[member] >> cls) & 1:
                        continue
                    self.timer[member][cls] -= 1
                    if self.timer[member][cls] == 0:
                        self.xoff[member] &= ~(1 << cls)

    def fail_link(self):
        """A link read failed its check: fail-stop until a core reset."""
        self.link_error = True

    # ==============================================================
    # Registers
    # ==============================================================

    def status(self):
        return (1 | int(self.link_error) << 1 | int(self.credits_enabled) << 2
                | int(self.bist_mode) << 3)

    def read(self, address):
        queue = (address & 0x1FF) >> 2
        if address < 0x200:
            return self.quantum[queue]
        if address < 0x400:
            return self.limit[queue]
        if address < 0x600:
            return self.pending[queue]
        if address < 0x620:
            return self.class_weight[(address - 0x600) >> 2]
        if address == Register.CREDIT_LIMIT:
            return self.credit_limit
        if address == Register.BP_TICK:
            return self.bp_tick
        if address == Register.STATUS:
            return self.status()
        if address == Register.FREE_COUNT:
            return len(self.free)
        if address == Register.OUTSTANDING:
            return self.outstanding
        if address == Register.INJECT:
            return self.inject
        if address in COUNTERS:
            return self.counts[COUNTERS[address]] & 0xFFFFFFFF
        if Register.XOFF <= address < Register.XOFF + 64:
            return self.xoff[(address - Register.XOFF) >> 2]
        return 0

    def write(self, address, data):
        queue = (address & 0x1FF) >> 2
        if address < 0x200:
            self.quantum[queue] = data & 0xFFFF
        elif address < 0x400:
            self.limit[queue] = data & 0x1FFF
        elif 0x600 <= address < 0x620:
            self.class_weight[(address - 0x600) >> 2] = data & 0xFF
        elif address == Register.CREDIT_LIMIT:
            self.credit_limit = data & 0xFF
        elif address == Register.BP_TICK:
            self.bp_tick = data & 0xFFFF
        elif address == Register.INJECT:
            self.inject = data & 0x0103_3F3F
