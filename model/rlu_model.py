RESULT_NO_ROUTE = 0x3FFFF
RESULT_BAD_WALK = 0x3FFFE
RESULT_MASK = 0x3FFFF

NODES = 2048
ROOTS = 16
MAX_LEVELS = 8
MAX_STRIDE = 11

OP_WRITE_NODE = 0
OP_WRITE_ROOT = 1
OP_INVALIDATE = 2
OP_POLL = 3

STATUS_DONE = 0
STATUS_REJECTED = 1
STATUS_EMPTY = 2


# WORD FORMATS

def leaf(result):
    return (1 << 63) | (result & RESULT_MASK)


def pointer(stride, base):
    return ((stride & 0xF) << 11) | (base & 0x7FF)


def root_entry(vrf, stride, base, valid=True):
    return (int(valid) << 27) | ((vrf & 0xFFF) << 15) | ((stride & 0xF) << 11) | (base & 0x7FF)


def ring_word(op, addr=0, data=0, tag=0, hop=0, resp=0):
    return ((resp & 1) << 84) | ((hop & 7) << 81) | ((op & 3) << 79) | ((tag & 0xF) << 75) \
        | ((addr & 0x7FF) << 64) | (data & ((1 << 64) - 1))


def node_write(addr, word):
    return ring_word(OP_WRITE_NODE, addr=addr, data=word)


def root_write(index, entry, high_index_bits=0):
    return ring_word(OP_WRITE_ROOT, addr=(high_index_bits << 4) | (index & 0xF), data=entry)


def invalidate(vrf, prefix, length):
    data = ((vrf & 0xFFF) << 38) | ((length & 0x3F) << 32) | (prefix & 0xFFFFFFFF)
    return ring_word(OP_INVALIDATE, data=data)


def cache_index(vrf, addr):
    key = ((vrf & 0xFFF) << 32) | (addr & 0xFFFFFFFF)
    index = 0
    for lsb in range(0, 42, 7):
        index ^= (key >> lsb) & 0x7F
    return index ^ ((key >> 42) & 0x3)


def uncached(addr):
    """Whether the slice answers keys to this destination without filling them: 0.0.0.0/8,
    127.0.0.0/8 and 224.0.0.0/4, in every VRF."""
    top = (addr >> 24) & 0xFF
    return top in (0x00, 0x7F) or top >> 4 == 0xE


def address_bits(addr, pos, stride):
    """The stride bits of addr that follow its first pos bits, most significant first."""
    return (addr >> (32 - pos - stride)) & ((1 << stride) - 1)


# SLICE STATE

class Slice:
    def __init__(self):
        self.nodes = {}
        self.roots = [0] * ROOTS

    def copy(self):
        other = Slice()
        other.nodes = dict(self.nodes)
        other.roots = list(self.roots)
        return other

    def apply(self, word):
        """Execute one ring command on the trie state; returns its acknowledge status."""
        op = (word >> 79) & 3
        addr = (word >> 64) & 0x7FF
        data = word & ((1 << 64) - 1)
        if op == OP_WRITE_NODE:
            self.nodes[addr] = data
            return STATUS_DONE
        if op == OP_WRITE_ROOT:
            if addr >> 4:
                return STATUS_REJECTED
            self.roots[addr & 0xF] = data & ((1 << 28) - 1)
            return STATUS_DONE
        if op == OP_INVALIDATE:
            # Acknowledged once its round has visited every set and every key taken before its
            # posting has delivered its result at the port.
            length = (data >> 32) & 0x3F
            return STATUS_REJECTED if length > 32 else STATUS_DONE
        return STATUS_EMPTY

    def ring_reset(self):
        """A ring reset clears the root table and keeps the nodes. The slice also flushes its route
        cache, so every key taken after the release is answered from these tables alone. Commands
        that arrive after the release run once the flush has ended, that is once every key taken
        before the release has delivered its result at the port (res_valid and res_ready both 1)."""
        self.roots = [0] * ROOTS

    def root_for(self, vrf):
        for entry in self.roots:
            if entry >> 27 and ((entry >> 15) & 0xFFF) == vrf:
                return entry
        return None

    def lookup(self, vrf, addr):
        """Walk the trie for one key; returns (result, addresses of the nodes read)."""
        entry = self.root_for(vrf)
        if entry is None:
            return RESULT_NO_ROUTE, []
        stride = (entry >> 11) & 0xF
        base = entry & 0x7FF
        if stride == 0 or stride > MAX_STRIDE:
            return RESULT_BAD_WALK, []
        node = (base + address_bits(addr, 0, stride)) % NODES
        pos = stride
        level = 1
        reads = [node]
        while True:
            if node not in self.nodes:
                raise ValueError("walk of %03x/%08x reads unwritten node %d" % (vrf, addr, node))
            word = self.nodes[node]
            if word >> 63:
                return word & RESULT_MASK, reads
            stride = (word >> 11) & 0xF
            base = word & 0x7FF
            if stride == 0 or stride > MAX_STRIDE or pos + stride > 32 or level == MAX_LEVELS:
                return RESULT_BAD_WALK, reads
            node = (base + address_bits(addr, pos, stride)) % NODES
            pos += stride
            level += 1
            reads.append(node)

    def fills(self, vrf, addr):
        """Whether the walk of one key ends in a leaf, whose result the slice fills into the cache.
        A leaf that holds a reserved code, or a key to an uncached destination, is answered but
        not filled."""
        result, reads = self.lookup(vrf, addr)
        if result in (RESULT_NO_ROUTE, RESULT_BAD_WALK) or uncached(addr):
            return False
        return bool(reads) and bool(self.nodes[reads[-1]] >> 63)


# TRIE BUILDER

class Allocator:
    """First-fit allocation of node arrays inside one address range."""

    def __init__(self, first, last, align=8):
        self.free = [(first, last)]
        self.align = align

    def alloc(self, size):
        align = min(self.align, size)
        for i, (first, last) in enumerate(self.free):
            base = (first + align - 1) // align * align
            if base + size <= last:
                pieces = []
                if base > first:
                    pieces.append((first, base))
                if base + size < last:
                    pieces.append((base + size, last))
                self.free[i:i + 1] = pieces
                return base
        raise MemoryError("no room for an array of %d nodes" % size)


class Trie:
    """Leaf-pushed, level-compressed trie of one VRF with a fixed stride per level.

    Routes are (prefix, length, result). Entries that hold no longer route are leaves
    with the best shorter match, pushed down from above.
    """

    def __init__(self, routes, strides, allocator, default=RESULT_NO_ROUTE):
        self.routes = list(routes)
        self.strides = list(strides)
        self.allocator = allocator
        self.default = default
        self.nodes = {}
        self.arrays = []
        self.base = self._build(0, 0, 0, self.default, self.routes)

    def _build(self, level, pos, context, pushed, routes):
        stride = self.strides[level]
        size = 1 << stride
        base = self.allocator.alloc(size)
        self.arrays.append((base, size, level, pos, context))
        end = pos + stride
        for index in range(size):
            entry = (context << stride) | index
            best = pushed
            best_length = -1
            deeper = []
            for prefix, length, result in routes:
                if length <= end:
                    if length > best_length and (entry >> (end - length)) == (prefix >> (32 - length) if length else 0):
                        best, best_length = result, length
                elif (prefix >> (32 - end)) == entry:
                    deeper.append((prefix, length, result))
            deeper = [r for r in deeper if r[1] > end]
            if deeper and level + 1 < len(self.strides):
                child = self._build(level + 1, end, entry, best, deeper)
                self.nodes[(base + index) % NODES] = pointer(self.strides[level + 1], child)
            else:
                self.nodes[(base + index) % NODES] = leaf(best)
        return base

    def root(self, vrf, valid=True):
        return root_entry(vrf, self.strides[0], self.base, valid)


class SparseTrie:
    """A trie written only where given keys walk, each key with its own stride per level.

    Every key ends in a leaf of its own result. Keys that share a node share its stride.
    Child arrays are placed at bases where every used entry falls on a free address.
    """

    def __init__(self, paths, root_stride, free, rng, results):
        self.nodes = {}
        self.free = set(free)
        self.rng = rng
        self.results = results
        self.leaf_of = {}
        keys = [(addr, path) for addr, path in paths]
        for addr, path in keys:
            if path[0] != root_stride:
                raise ValueError("every path starts with the root stride")
        self.base = self._place(sorted({address_bits(a, 0, root_stride) for a, _ in keys}))
        self._build(keys, 0, 0, self.base)

    def _place(self, indices):
        for _ in range(20000):
            base = self.rng.randrange(NODES)
            cells = [(base + i) % NODES for i in indices]
            if all(c in self.free for c in cells) and len(set(cells)) == len(cells):
                self.free.difference_update(cells)
                return base
        raise MemoryError("no base for %d entries" % len(indices))

    def _build(self, keys, level, pos, base):
        groups = {}
        for addr, path in keys:
            groups.setdefault(address_bits(addr, pos, path[level]), []).append((addr, path))
        for index, members in groups.items():
            stride = members[0][1][level]
            node = (base + index) % NODES
            end = pos + stride
            if level + 1 == len(members[0][1]):
                result = self.results()
                self.nodes[node] = leaf(result)
                for addr, _ in members:
                    self.leaf_of[addr] = result
                continue
            child_stride = members[0][1][level + 1]
            if any(path[level + 1] != child_stride or len(path) <= level + 1 for _, path in members):
                raise ValueError("keys under one node need one child stride")
            child_base = self._place(sorted({address_bits(a, end, child_stride) for a, _ in members}))
            self.nodes[node] = pointer(child_stride, child_base)
            self._build(members, level + 1, end, child_base)

