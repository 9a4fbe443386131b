from dataclasses import dataclass, field
from functools import lru_cache

KEY_BITS = 112
SLICES = 8
BUCKETS = 2048
BANKS = 8
ROWS = 256
NEIGHBOURHOOD = 8
PROBE_WINDOWS = 4
CRC_POLY = 0x04C11DB7
SEED_RESET = 0xFFFFFFFF
MASK32 = 0xFFFFFFFF


# HASH AND MAPPING

@lru_cache(maxsize=1 << 16)
def crc32(key, seed=SEED_RESET):
    """CRC-32 of the 112-bit key, bit 111 first, register preset to seed, no final XOR."""
    crc = seed & MASK32
    for bit in range(KEY_BITS - 1, -1, -1):
        feedback = ((crc >> 31) ^ (key >> bit)) & 1
        crc = (crc << 1) & MASK32
        if feedback:
            crc ^= CRC_POLY
    return crc


def locate(key, seed=SEED_RESET):
    """Slice and home bucket of a key."""
    h = crc32(key, seed)
    return h & 0x7, (h >> 3) & 0x7FF


def bucket_add(bucket, offset):
    return (bucket + offset) % BUCKETS


def distance(start, end):
    """Offset of bucket end from bucket start, modulo 2048."""
    return (end - start) % BUCKETS


def window_rows(home):
    """Bank rows that the window of home reads, indexed by bank."""
    row = home >> 3
    return [row if bank >= (home & 7) else (row + 1) % ROWS for bank in range(BANKS)]


class KeySolver:
    """Finds keys whose hash has given low bits, using the linearity of the CRC."""

    def __init__(self, seed=SEED_RESET):
        self.seed = seed
        self.offset = crc32(0, seed)
        # Columns of the low 32 key bits; x^32 times a polynomial of degree < 32 is
        # invertible modulo the CRC polynomial, so these columns span every hash value.
        columns = [crc32(1 << bit, 0) for bit in range(32)]
        self.inverse = self._invert(columns)

    @staticmethod
    def _invert(columns):
        # Gaussian elimination: rows track which key bits produce each hash bit.
        pivots = []
        for bit in range(32):
            pivots.append([columns[bit], 1 << bit])
        basis = {}
        for value, combo in pivots:
            for top in sorted(basis, reverse=True):
                if (value >> top) & 1:
                    value ^= basis[top][0]
                    combo ^= basis[top][1]
            if value == 0:
                raise ValueError("CRC columns are not independent")
            top = value.bit_length() - 1
            for other in basis:
                if (basis[other][0] >> top) & 1:
                    basis[other][0] ^= value
                    basis[other][1] ^= combo
            basis[top] = [value, combo]
        # basis[t] now holds a single hash bit t and the key bits that give it.
        return [basis[t][1] for t in range(32)]

    def key_for_hash(self, upper_key, hash_value):
        """Key with the given bits 111:32 whose hash equals hash_value."""
        upper = upper_key & ~MASK32 & ((1 << KEY_BITS) - 1)
        target = hash_value ^ self.offset ^ crc32(upper, 0)
        low = 0
        for bit in range(32):
            if (target >> bit) & 1:
                low ^= self.inverse[bit]
        key = upper | low
        assert crc32(key, self.seed) == hash_value
        return key

    def key_for(self, rng, slice_id, home):
        """Random key that maps to slice_id and home under this solver's seed."""
        upper = rng.getrandbits(KEY_BITS) & ~MASK32
        hash_value = (rng.getrandbits(18) << 14) | (home << 3) | slice_id
        return self.key_for_hash(upper, hash_value)


# TABLE

@dataclass
class Entry:
    key: int
    index: int


@dataclass
class Result:
    op: str
    key: int
    index: int
    slice_id: int
    home: int
    fail: bool
    reason: str
    windows: int
    moves: int
    bucket: int = None                 # where the key is after an insert, or was before a delete
    move_list: list = field(default_factory=list)   # (source, destination, home) per move


class Slice:
    def __init__(self):
        self.clear()

    def clear(self):
        self.entries = [None] * BUCKETS
        self.hop = [0] * BUCKETS

    def find(self, key, home):
        for offset in range(NEIGHBOURHOOD):
            bucket = bucket_add(home, offset)
            entry = self.entries[bucket]
            if entry is not None and entry.key == key:
                return bucket
        return None

    def insert(self, key, index, home, result):
        # Home window read: duplicate check and the first eight probe buckets
        result.windows = 1
        if self.find(key, home) is not None:
            result.fail, result.reason = True, "duplicate"
            return

        # Probe up to four windows for the first free bucket
        free = None
        for window in range(PROBE_WINDOWS):
            if window > 0:
                result.windows += 1
            for offset in range(8 * window, 8 * window + 8):
                bucket = bucket_add(home, offset)
                if self.entries[bucket] is None:
                    free = bucket
                    break
            if free is not None:
                break
        if free is None:
            result.fail, result.reason = True, "no free bucket"
            return

        # Displacement chain
        while distance(home, free) >= NEIGHBOURHOOD:
            candidate = None
            for gap in range(NEIGHBOURHOOD - 1, 0, -1):
                owner = bucket_add(free, -gap)
                bits = self.hop[owner]
                for hop in range(gap):
                    if (bits >> hop) & 1:
                        candidate = (owner, gap, hop)
                        break
                if candidate is not None:
                    break
            if candidate is None:
                if result.moves > 0:
                    self.entries[free] = None    # last source still holds a copy
                result.fail, result.reason = True, "no candidate"
                return
            owner, gap, hop = candidate
            source = bucket_add(owner, hop)
            assert self.entries[source] is not None
            self.entries[free] = self.entries[source]
            self.hop[owner] = (self.hop[owner] & ~(1 << hop)) | (1 << gap)
            result.moves += 1
            result.move_list.append((source, free, owner))
            free = source

        # Final write and home bit
        self.entries[free] = Entry(key, index)
        self.hop[home] |= 1 << distance(home, free)
        result.bucket = free

    def delete(self, key, home, result):
        result.windows = 1
        bucket = self.find(key, home)
        if bucket is None:
            result.fail, result.reason = True, "absent"
            return
        self.entries[bucket] = None
        self.hop[home] &= ~(1 << distance(home, bucket))
        result.bucket = bucket

    def check(self, seed):
        """Every key lies within eight buckets of its home, once, with its home bit set."""
        seen = set()
        for bucket, entry in enumerate(self.entries):
            if entry is None:
                continue
            assert entry.key not in seen, "key stored twice"
            seen.add(entry.key)
            _, home = locate(entry.key, seed)
            offset = distance(home, bucket)
            assert offset < NEIGHBOURHOOD, "key outside its neighbourhood"
            assert (self.hop[home] >> offset) & 1, "home bit missing"
        for home, bits in enumerate(self.hop):
            for offset in range(NEIGHBOURHOOD):
                if (bits >> offset) & 1:
                    entry = self.entries[bucket_add(home, offset)]
                    assert entry is not None, "hop bit without entry"
                    assert locate(entry.key, seed)[1] == home, "hop bit of another home"


class Table:
    """The whole table: eight slices behind one seed."""

    def __init__(self, seed=SEED_RESET):
        self.seed = seed
        self.slices = [Slice() for _ in range(SLICES)]

    def clear(self):
        for one in self.slices:
            one.clear()

    def reset(self):
        self.seed = SEED_RESET
        self.clear()

    def set_seed(self, seed):
        """A seed change is only valid followed by a clear, so the model clears at once."""
        self.seed = seed & MASK32
        self.clear()

    def insert(self, key, index):
        slice_id, home = locate(key, self.seed)
        result = Result("insert", key, index, slice_id, home, False, "", 0, 0)
        self.slices[slice_id].insert(key, index, home, result)
        return result

    def delete(self, key):
        slice_id, home = locate(key, self.seed)
        result = Result("delete", key, 0, slice_id, home, False, "", 0, 0)
        self.slices[slice_id].delete(key, home, result)
        return result

    def lookup(self, key):
        """(hit, index) as the response reports them; index 0 on a miss."""
        slice_id, home = locate(key, self.seed)
        one = self.slices[slice_id]
        bucket = one.find(key, home)
        if bucket is None:
            return False, 0
        return True, one.entries[bucket].index

    def contents(self):
        """Mapping of every stored key to its flow index."""
        stored = {}
        for one in self.slices:
            for entry in one.entries:
                if entry is not None:
                    stored[entry.key] = entry.index
        return stored

    def check(self):
        for one in self.slices:
            one.check(self.seed)
