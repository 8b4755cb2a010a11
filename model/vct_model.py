# ------------------------------------------------------------------
# vct_model.py
# Reference model of the tag array and credits
# ------------------------------------------------------------------

QUEUE_PLACES = 16
BUFFER_LINES = 64
SETS = 1024
WAYS = 8

LOOKUP = "LOOKUP"
INSERT = "INSERT"
LINE = "LINE"
MISS = "MISS"
WRITEBACK = "WRITEBACK"


def split_address(address):
    return address >> 12, (address >> 2) & 0x3FF, address & 0x3


def join_address(tag, set_index, line):
    return (tag << 12) | (set_index << 2) | line


class Way:
    __slots__ = ("tag", "valid", "dirty", "data")

    def __init__(self):
        self.tag = 0
        self.valid = [False] * 4
        self.dirty = [False] * 4
        self.data = [None] * 4

    def holds_lines(self):
        return any(self.valid)


class PseudoLru:
    """Tree of seven bits: bit 0 at the root, bits 1 and 2 below it, bits 3 to 6 over the way pairs."""

    def __init__(self):
        self.bits = [0] * 7

    def victim(self):
        if self.bits[0] == 0:
            pair = 0 if self.bits[1] == 0 else 1
        else:
            pair = 2 if self.bits[2] == 0 else 3
        return 2 * pair + self.bits[3 + pair]

    def touch(self, way):
        pair = way // 2
        self.bits[0] = 1 if way < 4 else 0
        if way < 4:
            self.bits[1] = 1 if pair == 0 else 0
        else:
            self.bits[2] = 1 if pair == 2 else 0
        self.bits[3 + pair] = 1 if way % 2 == 0 else 0


class Response:
    __slots__ = ("kind", "rtag", "address", "dirty", "data", "request", "order", "optional")

    def __init__(self, kind, rtag, address, dirty, data, request, order=0):
        self.kind = kind
        self.rtag = rtag
        self.address = address
        self.dirty = dirty
        self.data = data
        self.request = request
        self.order = order
        self.optional = False

    def describe(self):
        return "%s rtag %04x addr %09x dirty %d" % (self.kind, self.rtag, self.address, self.dirty)


class TagArray:
    """Applies requests one at a time in acceptance order and returns the responses that each one owes."""

    def __init__(self):
        self.sets = {}
        self.counts = {"lookups": 0, "lookup_hits": 0, "inserts": 0, "evictions": 0, "writebacks": 0}

    def ways(self, set_index):
        if set_index not in self.sets:
            self.sets[set_index] = ([Way() for _ in range(WAYS)], PseudoLru())
        return self.sets[set_index]

    def sector_hit(self, set_index, tag):
        ways, _ = self.ways(set_index)
        for number, way in enumerate(ways):
            if way.tag == tag and way.holds_lines():
                return number
        return None

    def choose_victim(self, set_index):
        ways, tree = self.ways(set_index)
        for number, way in enumerate(ways):
            if not way.holds_lines():
                return number
        return tree.victim()

    def lookup(self, index, rtag, address):
        tag, set_index, line = split_address(address)
        ways, tree = self.ways(set_index)
        self.counts["lookups"] += 1
        number = self.sector_hit(set_index, tag)
        if number is None or not ways[number].valid[line]:
            return [Response(MISS, rtag, address, 0, None, index)]
        way = ways[number]
        self.counts["lookup_hits"] += 1
        response = Response(LINE, rtag, address, int(way.dirty[line]), way.data[line], index)
        way.valid[line] = False
        way.dirty[line] = False
        way.data[line] = None
        tree.touch(number)
        return [response]

    def insert(self, index, rtag, address, dirty, data):
        tag, set_index, line = split_address(address)
        ways, tree = self.ways(set_index)
        self.counts["inserts"] += 1
        responses = []
        number = self.sector_hit(set_index, tag)
        if number is not None:
            way = ways[number]
            way.dirty[line] = bool(dirty) or (way.valid[line] and way.dirty[line])
            way.valid[line] = True
            way.data[line] = data
        else:
            number = self.choose_victim(set_index)
            way = ways[number]
            if way.holds_lines():
                self.counts["evictions"] += 1
            for old_line in range(4):
                if way.valid[old_line] and way.dirty[old_line]:
                    responses.append(Response(WRITEBACK, rtag, join_address(way.tag, set_index, old_line), 1,
                                              way.data[old_line], index, len(responses)))
                    self.counts["writebacks"] += 1
            ways[number] = way = Way()
            way.tag = tag
            way.valid[line] = True
            way.dirty[line] = bool(dirty)
            way.data[line] = data
        tree.touch(number)
        return responses


class Credits:
    """Credit counts held by the compute die."""

    def __init__(self):
        self.queue = 0
        self.buffer = 0
        self.running = False

    def restart(self):
        self.queue = 0
        self.buffer = 0
        self.running = False

    def start(self):
        self.running = True

    def returned(self, queue, buffer):
        """Adds returned credits and gives the faults seen, if any."""
        faults = []
        if (queue or buffer) and not self.running:
            faults.append("%d queue and %d buffer credits returned before the start word" % (queue, buffer))
        self.queue += queue
        self.buffer += buffer
        if self.queue > QUEUE_PLACES:
            faults.append("queue credits reach %d, more than %d places" % (self.queue, QUEUE_PLACES))
        if self.buffer > BUFFER_LINES:
            faults.append("buffer credits reach %d, more than %d lines" % (self.buffer, BUFFER_LINES))
        return faults

    def spend(self, kind):
        """Spends the credits of a request, or tells that it was sent without one."""
        if not self.running:
            return False
        if self.queue < 1 or (kind == INSERT and self.buffer < 1):
            return False
        self.queue -= 1
        if kind == INSERT:
            self.buffer -= 1
        return True
