# ============================================================================
# acl_model.py : reference model of the ACL tree-walk engine
# ============================================================================
"""Timing is not modelled. Register accesses take effect in program order,
and the fold that follows a commit is applied by settle(), or before a
RETIRE or COMMIT, because the engine withholds both until the fold.
"""

NUM_LEVELS = 8
LEVEL_NODES = 512
NUM_FIELDS = 20
MAX_BOUNDS = 12
HALF_DATA = 120
LATENCY = 36

# Register map
REG_ID = 0x0000
REG_STATUS = 0x0001
REG_COMMIT = 0x0002
REG_COMMAND = 0x0003
REG_ALLOC = 0x0004
REG_CORRECTED = 0x0005
REG_ECC_FLIP = 0x0006
REG_WDATA = 0x0010
REG_RDATA = 0x0018

# Command codes
OP_WRITE = 1
OP_READ = 2
OP_ALLOC = 3
OP_RETIRE = 4

# Node fields (offset, width)
FIELDS = {
    "leaf": (0, 1),
    "epoch": (1, 4),
    "field_a": (5, 5),
    "field_b": (10, 5),
    "split": (15, 4),
    "child_base": (19, 9),
    "rule": (28, 16),
    "reserved": (44, 4),
}
BOUND_BASE = 48

MASK32 = 0xFFFFFFFF


class Unknown(Exception):
    """A key read a node whose content the model does not know."""


class Nondeterministic(Exception):
    """An operation whose outcome depends on the timing of a fold."""


# ----------------------------------------------------------------------------
# SEC-DED code
# ----------------------------------------------------------------------------
DATA_POSITIONS = [p for p in range(1, 128) if p & (p - 1)]
assert len(DATA_POSITIONS) == HALF_DATA

CHECK_MASKS = []
for _j in range(7):
    _m = 0
    for _i, _p in enumerate(DATA_POSITIONS):
        if _p >> _j & 1:
            _m |= 1 << _i
    CHECK_MASKS.append(_m)


def parity(value):
    return bin(value).count("1") & 1


def encode_half(data):
    """128-bit stored word for 120 data bits."""
    data &= (1 << HALF_DATA) - 1
    word = data
    for j, mask in enumerate(CHECK_MASKS):
        word |= parity(data & mask) << (120 + j)
    word |= parity(word) << 127
    return word


CLEAN, CORRECTED, UNCORRECTABLE = 0, 1, 2
_decode_cache = {}


def decode_half(word):
    """Returns (corrected 120 data bits, status)."""
    hit = _decode_cache.get(word)
    if hit is not None:
        return hit
    syndrome = 0
    data = word & ((1 << HALF_DATA) - 1)
    for j, mask in enumerate(CHECK_MASKS):
        bit = parity(data & mask) ^ (word >> (120 + j) & 1)
        syndrome |= bit << j
    total = parity(word)
    if syndrome == 0 and total == 0:
        result = (data, CLEAN)
    elif total == 1:
        if syndrome in DATA_POSITIONS:
            data ^= 1 << DATA_POSITIONS.index(syndrome)
        result = (data, CORRECTED)
    else:
        result = (data, UNCORRECTABLE)
    if len(_decode_cache) > 200000:
        _decode_cache.clear()
    _decode_cache[word] = result
    return result


# ----------------------------------------------------------------------------
# Node format
# ----------------------------------------------------------------------------
def clog2(value):
    return (value - 1).bit_length() if value > 1 else 0


def block_bits(split, num_bounds):
    """(wa, wb) of a node with the given split."""
    return clog2(split + 1), clog2(num_bounds - split + 1)


def block_size_log2(split, num_bounds):
    wa, wb = block_bits(split, num_bounds)
    return wa + wb


def pack_node(leaf=0, field_a=0, field_b=0, split=0, child_base=0, rule=0,
              bounds=(), reserved=0, epoch=0):
    d = 0
    values = {"leaf": leaf, "epoch": epoch, "field_a": field_a,
              "field_b": field_b, "split": split, "child_base": child_base,
              "rule": rule, "reserved": reserved}
    for name, (offset, width) in FIELDS.items():
        d |= (values[name] & ((1 << width) - 1)) << offset
    for i, bound in enumerate(bounds):
        d |= (bound & 0xFFFF) << (BOUND_BASE + 16 * i)
    return d


def unpack_node(d):
    node = {}
    for name, (offset, width) in FIELDS.items():
        node[name] = d >> offset & ((1 << width) - 1)
    node["bounds"] = [d >> (BOUND_BASE + 16 * i) & 0xFFFF
                      for i in range(MAX_BOUNDS)]
    return node


def node_words(d, epoch, flip):
    """Stored (half 0, half 1) words of a node WRITE."""
    d &= ~(0xF << 1)
    d |= (epoch & 0xF) << 1
    w0 = encode_half(d & ((1 << HALF_DATA) - 1)) ^ ((flip & 0xFF) << 120)
    w1 = encode_half(d >> HALF_DATA) ^ ((flip >> 8 & 0xFF) << 120)
    return w0, w1


def key_field(key, index):
    return key >> (16 * index) & 0xFFFF


def make_key(fields):
    key = 0
    for i, value in enumerate(fields):
        key |= (value & 0xFFFF) << (16 * i)
    return key


def child_address(node, key, num_bounds):
    split = node["split"]
    a_value = key_field(key, node["field_a"])
    b_value = key_field(key, node["field_b"])
    bounds = node["bounds"]
    a = sum(1 for i in range(split) if bounds[i] <= a_value)
    b = sum(1 for i in range(split, num_bounds) if bounds[i] <= b_value)
    _, wb = block_bits(split, num_bounds)
    return (node["child_base"] | (a << wb) | b) & (LEVEL_NODES - 1)


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
class Engine:
    """Architectural state of acl_top."""

    def __init__(self, num_bounds):
        self.num_bounds = num_bounds
        self.memory = [[None] * LEVEL_NODES for _ in range(NUM_LEVELS)]
        self.core_reset()

    # Reset and copies
    def core_reset(self):
        self.free = [(1 << LEVEL_NODES) - 1] * NUM_LEVELS
        self.retired = [0] * NUM_LEVELS
        self.root_valid = 0
        self.live_root = 0
        self.live_epoch = 0
        self.fold_pending = False
        self.wdata = [0] * 8
        self.rdata = [0] * 8
        self.ecc_flip = 0
        self.alloc_reg = 0
        self.corrected = 0

    def copy(self):
        other = Engine.__new__(Engine)
        other.__dict__ = dict(self.__dict__)
        other.memory = [list(level) for level in self.memory]
        other.free = list(self.free)
        other.retired = list(self.retired)
        other.wdata = list(self.wdata)
        other.rdata = list(self.rdata)
        return other

    # Allocator
    def is_free(self, level, addr):
        return self.free[level] >> addr & 1

    def find_block(self, level, size):
        count = 1 << size
        mask = (1 << count) - 1
        for base in range(0, LEVEL_NODES, count):
            if (self.free[level] >> base) & mask == mask:
                return base
        return None

    def fold(self):
        for level in range(NUM_LEVELS):
            self.free[level] |= self.retired[level]
            self.retired[level] = 0
        self.fold_pending = False

    def settle(self):
        if self.fold_pending:
            self.fold()

    def alloc(self, level, size):
        if self.fold_pending:
            folded = self.copy()
            folded.fold()
            base_now = self.find_block(level, size)
            base_folded = folded.find_block(level, size)
            if base_now != base_folded:
                raise Nondeterministic(
                    f"ALLOC level {level} size {size}: {base_now} before the "
                    f"fold, {base_folded} after it")
            if base_now is not None:
                block = ((1 << (1 << size)) - 1) << base_now
                if block & self.retired[level]:
                    raise Nondeterministic("ALLOC block holds retired nodes")
        base = self.find_block(level, size)
        if base is None:
            self.alloc_reg = (self.alloc_reg | 0x80000000) & MASK32
            return None
        self.free[level] &= ~(((1 << (1 << size)) - 1) << base)
        self.alloc_reg = base
        return base

    def retire(self, level, addr, size):
        self.settle()
        base = addr & ~((1 << size) - 1)
        self.retired[level] |= ((1 << (1 << size)) - 1) << base

    def commit(self, root):
        self.settle()
        self.live_root = root & (LEVEL_NODES - 1)
        self.live_epoch = (self.live_epoch + 1) & 0xF
        self.root_valid = 1
        self.fold_pending = True

    # Node operations
    def write_node(self, level, addr):
        d = 0
        for n in range(8):
            d |= self.wdata[n] << (32 * n)
        d &= (1 << 240) - 1
        self.memory[level][addr] = node_words(d, self.live_epoch, self.ecc_flip)

    def read_node(self, level, addr):
        words = self.memory[level][addr]
        if words is None:
            raise Unknown(f"READ of unwritten node {level}/{addr}")
        w0, w1 = words
        self.rdata = [(w0 >> (32 * n)) & MASK32 for n in range(4)]
        self.rdata += [(w1 >> (32 * n)) & MASK32 for n in range(4)]

    # Lookup
    def lookup(self, key, path=None):
        """(error, rule, corrected count) of one key."""
        if not self.root_valid:
            return 1, 0, 0
        addr = self.live_root
        corrected = 0
        for level in range(NUM_LEVELS):
            if path is not None:
                path.append((level, addr))
            if self.is_free(level, addr):
                return 1, 0, corrected
            words = self.memory[level][addr]
            if words is None:
                raise Unknown(f"key read unwritten node {level}/{addr}")
            d0, s0 = decode_half(words[0])
            d1, s1 = decode_half(words[1])
            if UNCORRECTABLE in (s0, s1):
                return 1, 0, corrected
            if CORRECTED in (s0, s1):
                corrected += 1
            node = unpack_node(d0 | d1 << HALF_DATA)
            if node["leaf"]:
                return 0, node["rule"], corrected
            if (node["split"] > self.num_bounds or node["field_a"] >= NUM_FIELDS
                    or node["field_b"] >= NUM_FIELDS):
                return 1, 0, corrected
            if level == NUM_LEVELS - 1:
                return 1, 0, corrected
            addr = child_address(node, key, self.num_bounds)
        raise AssertionError("unreachable")

    # Register port
    def id_value(self):
        return 0x0AC10001 | (self.num_bounds << 8)

    def status_value(self):
        busy = 1 if self.fold_pending else 0
        return (self.root_valid | busy << 1 | busy << 2
                | self.live_epoch << 4 | self.live_root << 8)

    def reg_read(self, addr):
        if addr == REG_ID:
            return self.id_value()
        if addr == REG_STATUS:
            return self.status_value()
        if addr == REG_ALLOC:
            return self.alloc_reg
        if addr == REG_CORRECTED:
            return self.corrected
        if addr == REG_ECC_FLIP:
            return self.ecc_flip
        if REG_WDATA <= addr < REG_WDATA + 8:
            return self.wdata[addr - REG_WDATA]
        if REG_RDATA <= addr < REG_RDATA + 8:
            return self.rdata[addr - REG_RDATA]
        return 0

    def reg_write(self, addr, data):
        data &= MASK32
        if addr == REG_COMMIT:
            self.commit(data & 0x1FF)
        elif addr == REG_COMMAND:
            self.command(data)
        elif addr == REG_ECC_FLIP:
            self.ecc_flip = data & 0xFFFF
        elif REG_WDATA <= addr < REG_WDATA + 8:
            n = addr - REG_WDATA
            self.wdata[n] = data & (0xFFFF if n == 7 else MASK32)

    def command(self, data):
        op = data & 7
        level = data >> 3 & 7
        addr = data >> 6 & 0x1FF
        size = data >> 15 & 7
        if op == OP_WRITE:
            self.write_node(level, addr)
        elif op == OP_READ:
            self.read_node(level, addr)
        elif op == OP_ALLOC:
            self.alloc(level, size)
        elif op == OP_RETIRE:
            self.retire(level, addr, size)


def command_word(op, level=0, addr=0, size=0):
    return (op & 7) | (level & 7) << 3 | (addr & 0x1FF) << 6 | (size & 7) << 15


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def _self_test():
    import random
    rng = random.Random(1)
    for _ in range(200):
        data = rng.getrandbits(HALF_DATA)
        word = encode_half(data)
        assert decode_half(word) == (data, CLEAN)
        bit = rng.randrange(128)
        assert decode_half(word ^ 1 << bit) == (data, CORRECTED)
        bits = rng.sample(range(128), 2)
        assert decode_half(word ^ 1 << bits[0] ^ 1 << bits[1])[1] == UNCORRECTABLE
    # data bits 0..3 sit at positions 3, 5, 6, 7
    assert DATA_POSITIONS[:5] == [3, 5, 6, 7, 9]
    assert encode_half(1) >> 120 == 0b10000011
    engine = Engine(10)
    assert engine.alloc(0, 3) == 0
    assert engine.alloc(0, 0) == 8
    assert engine.alloc(0, 3) == 16
    engine.retire(0, 3, 2)
    engine.commit(0)
    engine.settle()
    assert engine.alloc(0, 2) == 0
    print("acl_model self-test passed")


if __name__ == "__main__":
    _self_test()
