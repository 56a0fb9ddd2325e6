"""Command-level reference model of Alderamin-LPM."""

from dataclasses import dataclass

SHORT_ENTRIES = 32
CHUNKS = 16
WAYS = 3
BUFFER_ROWS = 128
GROUPS = 16
MAX_GROUP_SIZE = 16
NEXT_HOPS = 1 << 14

OP_ROUTE_ADD = 1
OP_ROUTE_DELETE = 2
OP_TENANT_SET = 3
OP_GROUP_SET = 4
OP_GROUP_ROUTE_ADD = 5
TWO_WORD_OPCODES = (OP_ROUTE_DELETE, OP_TENANT_SET)

CAUSE_OPCODE = 1
CAUSE_LENGTH = 2
CAUSE_BUCKET_FULL = 3
CAUSE_NO_CHUNK24 = 4
CAUSE_NO_CHUNK32 = 5
CAUSE_SHORT_FULL = 6
CAUSE_NOT_FOUND = 7
CAUSE_GROUP_RANGE = 8

LEVEL_MISS = 0
LEVEL_DEFAULT = 1
LEVEL_SHORT = 2
LEVEL_16 = 3
LEVEL_24 = 4
LEVEL_32 = 5

REG_CMD0_LO = 0x010
REG_CMD0_HI = 0x014
REG_CMD1_LO = 0x018
REG_CMD1_HI = 0x01C

OKAY = 0
SLVERR = 2


class CoverError(ValueError):
    """A delete names a cover that is not the true one."""


@dataclass(frozen=True)
class Group:
    """A route value that names a next-hop group in place of a next hop."""
    number: int


# The interim mapping stands until the hash definition is approved. The rehearsal
# mapping folds the hash first, as a late change to the member select might.
MAPPINGS = ("interim", "rehearsal")


def fold_hash(flow_hash):
    """High byte XOR low byte, above the low byte; the fold is its own inverse."""
    return ((((flow_hash >> 8) ^ flow_hash) & 0xFF) << 8) | (flow_hash & 0xFF)


def member_select(flow_hash, size, mapping="interim"):
    """Member of a group of 1 to 16 next hops for a 16-bit flow hash."""
    if mapping == "rehearsal":
        flow_hash = fold_hash(flow_hash)
    elif mapping != "interim":
        raise ValueError(f"unknown member mapping {mapping!r}")
    return (flow_hash * size) >> 16


def prefix_mask(length):
    length = min(length, 32)
    return ((1 << length) - 1) << (32 - length)


def level_of(length):
    if length < 16:
        return LEVEL_SHORT
    if length == 16:
        return LEVEL_16
    if length <= 24:
        return LEVEL_24
    return LEVEL_32


def slash16_bucket(slash16):
    family, tenant, key16 = slash16
    return bucket_of(family, tenant, key16 << 16)


def bucket_of(family, tenant, key):
    key_hi = (key >> 24) & 0xFF
    rotated_key = ((key_hi & 0x1F) << 3) | (key_hi >> 5)
    rotated_tenant = ((tenant & 0x7) << 5) | (tenant >> 3)
    return ((key >> 16) & 0xFF) ^ rotated_key ^ rotated_tenant ^ family


# command words

def route_add_word(tenant, family, length, key, next_hop):
    assert 0 <= next_hop < NEXT_HOPS and 0 <= length < 64
    return ((OP_ROUTE_ADD << 61) | (tenant << 53) | (family << 52)
            | (length << 46) | (next_hop << 32) | (key & 0xFFFFFFFF))


def route_delete_words(tenant, family, length, key, cover=None, spare_hop=0):
    word0 = ((OP_ROUTE_DELETE << 61) | (tenant << 53) | (family << 52)
             | (length << 46) | (spare_hop << 32) | (key & 0xFFFFFFFF))
    word1 = 0
    if cover is not None:
        cover_length, cover_value = cover
        word1 = (1 << 63) | (cover_length << 57)
        if isinstance(cover_value, Group):
            word1 |= (cover_value.number << 43) | (1 << 42)
        else:
            word1 |= cover_value << 43
    return word0, word1


def group_set_word(group, base, size):
    assert 0 <= group < GROUPS and 0 <= base < NEXT_HOPS and 0 <= size < 32
    return (OP_GROUP_SET << 61) | (group << 32) | (size << 16) | base


def group_route_add_word(tenant, family, length, key, group):
    assert 0 <= group < GROUPS and 0 <= length < 64
    return ((OP_GROUP_ROUTE_ADD << 61) | (tenant << 53) | (family << 52)
            | (length << 46) | (group << 32) | (key & 0xFFFFFFFF))


def tenant_set_words(tenant, root=None, ipv4_default=None, ipv6_default=None):
    word0 = (OP_TENANT_SET << 61) | (tenant << 53)
    if root is not None:
        word0 |= (1 << 52) | root
    word1 = 0
    if ipv4_default is not None:
        word1 |= (1 << 63) | (ipv4_default << 49)
    if ipv6_default is not None:
        word1 |= (1 << 48) | (ipv6_default << 34)
    return word0, word1


@dataclass
class TenantRow:
    root_valid: bool = False
    root: int = 0
    ipv4_valid: bool = False
    ipv4_hop: int = 0
    ipv6_valid: bool = False
    ipv6_hop: int = 0


@dataclass(frozen=True)
class Route:
    tenant: int
    family: int
    length: int
    key: int

    @property
    def slash16(self):
        return (self.family, self.tenant, self.key >> 16)

    @property
    def slash24(self):
        return (self.family, self.tenant, self.key >> 8)

    def covers(self, key, length=32):
        return length >= self.length and (key & prefix_mask(self.length)) == self.key


class LpmModel:
    def __init__(self, short_entries=SHORT_ENTRIES, ecmp=False, mapping="interim"):
        if mapping not in MAPPINGS:
            raise ValueError(f"unknown member mapping {mapping!r}")
        self.short_entries = short_entries
        self.ecmp = ecmp
        self.mapping = mapping

        # A core reset empties the groups but keeps their bases, which an
        # empty group never reads.
        self.group_base = [0] * GROUPS
        self.core_reset()

    def core_reset(self):
        self.tenants = {}
        self.routes = {}

        # structural state
        self.buckets = [[None] * WAYS for _ in range(256)]
        self.chunk24 = {}
        self.chunk32 = {}
        self.free24 = list(range(CHUNKS))
        self.free32 = list(range(CHUNKS))
        self.short = [None] * self.short_entries
        self.group_size = [0] * GROUPS

        # command buffer and error register
        self.next_row = 0
        self.last_cause = None
        self.error_count = 0
        self.error_row = 0
        self.error_cause = 0
        self.error_recorded = False

        self.axi_reset()

    def axi_reset(self):
        self.holding = [0, 0, 0, 0]

    # AXI4-Lite holding registers

    def write_register(self, offset, value):
        """One AXI4-Lite write of a command register; returns the response."""
        index = {REG_CMD0_LO: 0, REG_CMD0_HI: 1, REG_CMD1_LO: 2, REG_CMD1_HI: 3}[offset]
        opcode = (value >> 29) & 0x7 if index == 1 else (self.holding[1] >> 29) & 0x7
        if index == 3 and opcode not in TWO_WORD_OPCODES:
            return SLVERR
        self.holding[index] = value & 0xFFFFFFFF
        word0 = (self.holding[1] << 32) | self.holding[0]
        word1 = (self.holding[3] << 32) | self.holding[2]
        if index == 1 and opcode not in TWO_WORD_OPCODES:
            self.push([word0])
        elif index == 3:
            self.push([word0, word1])
        return OKAY

    def write_command(self, word0, word1=None):
        """The register writes of one vector record; returns the last response."""
        responses = [self.write_register(REG_CMD0_LO, word0 & 0xFFFFFFFF),
                     self.write_register(REG_CMD0_HI, word0 >> 32)]
        if word1 is not None:
            responses.append(self.write_register(REG_CMD1_LO, word1 & 0xFFFFFFFF))
            responses.append(self.write_register(REG_CMD1_HI, word1 >> 32))
        if any(response != OKAY for response in responses[:-1]):
            raise ValueError("only the last write of a record may fail")
        return responses[-1]

    # command buffer

    def push(self, words):
        row = self.next_row
        self.next_row = (self.next_row + len(words)) % BUFFER_ROWS
        cause = self.execute(words)
        if cause:
            self.refuse(row, cause)
        self.last_cause = cause
        return cause

    def refuse(self, row, cause):
        self.error_count = min(self.error_count + 1, 0xFFFF)
        if not self.error_recorded:
            self.error_recorded = True
            self.error_row = row
            self.error_cause = cause

    @property
    def error_register(self):
        return (self.error_count | (self.error_row << 16)
                | (int(self.error_recorded) << 23) | (self.error_cause << 24))

    # commands

    def execute(self, words):
        word0 = words[0]
        opcode = word0 >> 61
        route_opcodes = (OP_ROUTE_ADD, OP_ROUTE_DELETE)
        if self.ecmp:
            route_opcodes += (OP_GROUP_ROUTE_ADD,)
        if opcode == OP_TENANT_SET:
            return self.tenant_set(word0, words[1])
        if opcode == OP_GROUP_SET and self.ecmp:
            return self.group_set(word0)
        if opcode not in route_opcodes:
            return CAUSE_OPCODE

        tenant = (word0 >> 53) & 0xFF
        family = (word0 >> 52) & 1
        length = (word0 >> 46) & 0x3F
        next_hop = (word0 >> 32) & 0x3FFF
        if length > 32 or (family == 0 and length == 0):
            return CAUSE_LENGTH
        route = Route(tenant, family, length, word0 & prefix_mask(length))
        if opcode == OP_ROUTE_ADD:
            return self.route_add(route, next_hop)
        if opcode == OP_GROUP_ROUTE_ADD:
            return self.route_add(route, Group((word0 >> 32) & 0xF))
        return self.route_delete(route, words[1])

    def tenant_set(self, word0, word1):
        self.tenants[(word0 >> 53) & 0xFF] = TenantRow(
            root_valid=bool((word0 >> 52) & 1),
            root=word0 & 0xFFFFFFFF,
            ipv4_valid=bool(word1 >> 63),
            ipv4_hop=(word1 >> 49) & 0x3FFF,
            ipv6_valid=bool((word1 >> 48) & 1),
            ipv6_hop=(word1 >> 34) & 0x3FFF)
        return 0

    def group_set(self, word0):
        group = (word0 >> 32) & 0xF
        size = (word0 >> 16) & 0x1F
        base = word0 & 0x3FFF
        if size > MAX_GROUP_SIZE or base + size > NEXT_HOPS:
            return CAUSE_GROUP_RANGE
        self.group_base[group] = base
        self.group_size[group] = size
        return 0

    def route_add(self, route, value):
        if route in self.routes:
            self.routes[route] = value
            return 0

        # resources, all checked before any change
        if route.length < 16:
            if None not in self.short:
                return CAUSE_SHORT_FULL
        else:
            need_way = self.find_way(route.slash16) is None
            need24 = route.length > 16 and route.slash16 not in self.chunk24
            need32 = route.length > 24 and route.slash24 not in self.chunk32
            if need_way and self.free_way(route.slash16) is None:
                return CAUSE_BUCKET_FULL
            if need24 and not self.free24:
                return CAUSE_NO_CHUNK24
            if need32 and not self.free32:
                return CAUSE_NO_CHUNK32

        self.routes[route] = value
        if route.length < 16:
            self.short[self.short.index(None)] = route
            return 0
        if need_way:
            bucket, way = self.free_way(route.slash16)
            self.buckets[bucket][way] = route.slash16
        if need24:
            self.chunk24[route.slash16] = self.free24.pop(0)
        if need32:
            self.chunk32[route.slash24] = self.free32.pop(0)
        return 0

    def route_delete(self, route, word1):
        if route not in self.routes:
            return CAUSE_NOT_FOUND
        if self.shadowed(route):
            return CAUSE_NOT_FOUND
        self.check_cover(route, word1)
        del self.routes[route]

        if route.length < 16:
            self.short[self.short.index(route)] = None
            return 0

        # releases, deepest first
        remaining = [other for other in self.routes if other.length >= 16
                     and other.slash16 == route.slash16]
        if route.length > 24 and not any(other.length > 24 and other.slash24 == route.slash24
                                         for other in remaining):
            self.free32.append(self.chunk32.pop(route.slash24))
            self.free32.sort()
        if route.length > 16 and not any(other.length > 16 for other in remaining):
            self.free24.append(self.chunk24.pop(route.slash16))
            self.free24.sort()
        if not remaining:
            bucket, way = self.find_way(route.slash16)
            self.buckets[bucket][way] = None
        return 0

    # A route of 17 to 32 whose every entry holds a longer route of its level
    # has no entry of its own, so the engine cannot find it to delete it.
    def shadowed(self, route):
        if route.length <= 16:
            return False
        level_length = 24 if route.length <= 24 else 32
        step = 1 << (32 - level_length)
        longer = [other for other in self.routes
                  if other.tenant == route.tenant and other.family == route.family
                  and route.length < other.length <= level_length and route.covers(other.key)]
        for entry in range(route.key, route.key + (1 << (32 - route.length)), step):
            if not any(other.covers(entry, level_length) for other in longer):
                return False
        return True

    def true_cover(self, route):
        best = None
        for other in self.routes:
            if (other.tenant == route.tenant and other.family == route.family
                    and other.length < route.length and other.covers(route.key, route.length)):
                if best is None or other.length > best.length:
                    best = other
        return best

    def check_cover(self, route, word1):
        cover_valid = bool(word1 >> 63)
        cover_length = (word1 >> 57) & 0x3F
        cover_value = (word1 >> 43) & 0x3FFF
        if self.ecmp and (word1 >> 42) & 1:
            if cover_value >= GROUPS:
                raise CoverError(f"delete of {route} names a group cover with bits 56:47 set")
            cover_value = Group(cover_value)
        cover = self.true_cover(route)
        if route.length <= 16:
            return
        if cover is not None and cover.length >= 16:
            if not (cover_valid and cover_length == cover.length
                    and cover_value == self.routes[cover]):
                raise CoverError(f"delete of {route} must name /{cover.length} -> {self.routes[cover]}")
        elif cover_valid and cover_length >= 16:
            raise CoverError(f"delete of {route} names a cover of {cover_length} that does not exist")

    # structure

    def find_way(self, slash16):
        bucket = slash16_bucket(slash16)
        for way, held in enumerate(self.buckets[bucket]):
            if held == slash16:
                return bucket, way
        return None

    def free_way(self, slash16):
        bucket = slash16_bucket(slash16)
        for way, held in enumerate(self.buckets[bucket]):
            if held is None:
                return bucket, way
        return None

    def check_structure(self):
        """Compare the structural state with what the route list implies."""
        slash16s = {r.slash16 for r in self.routes if r.length >= 16}
        held = {way for bucket in self.buckets for way in bucket if way is not None}
        assert held == slash16s, (held ^ slash16s)
        for bucket, ways in enumerate(self.buckets):
            assert all(way is None or slash16_bucket(way) == bucket for way in ways)
        assert set(self.chunk24) == {r.slash16 for r in self.routes if r.length > 16}
        assert set(self.chunk32) == {r.slash24 for r in self.routes if r.length > 24}
        assert sorted(self.free24 + list(self.chunk24.values())) == list(range(CHUNKS))
        assert sorted(self.free32 + list(self.chunk32.values())) == list(range(CHUNKS))
        shorts = {r for r in self.short if r is not None}
        assert shorts == {r for r in self.routes if r.length < 16}
        assert len(shorts) == sum(r is not None for r in self.short)

    @property
    def short_free(self):
        return self.short.count(None)

    # lookup

    def longest_match(self, tenant, family, address):
        """The route that answers a request, or None."""
        row = self.tenants.get(tenant, TenantRow())
        if family == 0:
            key = address & 0xFFFFFFFF
            inside = True
        else:
            key = (address >> 64) & 0xFFFFFFFF
            inside = row.root_valid and (address >> 96) == row.root

        best = None
        if inside:
            for route in self.routes:
                if (route.tenant == tenant and route.family == family and route.covers(key)
                        and (best is None or route.length > best.length)):
                    best = route
        return best

    def lookup(self, tenant, family, address, flow_hash=0):
        """Return (rsp_level, rsp_nexthop) for one request."""
        best = self.longest_match(tenant, family, address)
        if best is not None:
            value = self.routes[best]
            if not isinstance(value, Group):
                return level_of(best.length), value
            size = self.group_size[value.number]
            if size == 0:
                return LEVEL_MISS, 0
            member = member_select(flow_hash, size, self.mapping)
            return level_of(best.length), self.group_base[value.number] + member

        row = self.tenants.get(tenant, TenantRow())
        if family == 0 and row.ipv4_valid:
            return LEVEL_DEFAULT, row.ipv4_hop
        if family == 1 and row.ipv6_valid:
            return LEVEL_DEFAULT, row.ipv6_hop
        return LEVEL_MISS, 0
