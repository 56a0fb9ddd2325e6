"""Reference model against worked examples."""

import collections
import ipaddress
import pathlib

import pytest

import gen_vectors
import gen_vectors_final
import lpm_model as lpm
from gen_vectors import error_value, ipv4, ipv6

ROOT = ipv6("2001:db8::") >> 96


def add4(model, text, hop, tenant=3):
    network = ipaddress.IPv4Network(text)
    word = lpm.route_add_word(tenant, 0, network.prefixlen, int(network.network_address), hop)
    return model.push([word])


def add6(model, text, hop, tenant=7):
    _, key, length = gen_vectors.v6_route(text)
    return model.push([lpm.route_add_word(tenant, 1, length, key, hop)])


def delete4(model, text, tenant=3, cover=None):
    network = ipaddress.IPv4Network(text)
    words = lpm.route_delete_words(tenant, 0, network.prefixlen,
                                   int(network.network_address), cover)
    return model.push(list(words))


def look4(model, text, tenant=3, flow_hash=0):
    return model.lookup(tenant, 0, ipv4(text), flow_hash)


def look6(model, text, tenant=7, flow_hash=0):
    return model.lookup(tenant, 1, ipv6(text), flow_hash)


def used(model):
    return lpm.CHUNKS - len(model.free24), lpm.CHUNKS - len(model.free32)


@pytest.fixture
def model():
    fresh = lpm.LpmModel()
    yield fresh
    fresh.check_structure()


# hand-worked examples

def test_bucket_hash_example():
    # 10.1/16 of tenant 7, IPv6: 0x01 ^ 0x50 ^ 0xE0 ^ 0x01
    assert lpm.bucket_of(1, 7, ipv4("10.1.0.0")) == 0xB0
    assert lpm.bucket_of(0, 0, ipv4("10.1.0.0")) == 0x51


def test_r1_slash16_added_over_pivot(model):
    assert add4(model, "10.1.2.0/24", 0xA) == 0
    assert add4(model, "10.1.0.0/16", 0xB) == 0
    assert look4(model, "10.1.2.9") == (lpm.LEVEL_24, 0xA)
    assert look4(model, "10.1.3.1") == (lpm.LEVEL_16, 0xB)
    assert used(model) == (1, 0)


def test_r1_slash20_added_over_level24_pivot(model):
    assert add4(model, "10.1.2.16/28", 0xC) == 0
    assert add4(model, "10.1.0.0/20", 0xD) == 0
    assert look4(model, "10.1.2.20") == (lpm.LEVEL_32, 0xC)
    assert look4(model, "10.1.2.9") == (lpm.LEVEL_24, 0xD)
    assert look4(model, "10.1.16.1") == (lpm.LEVEL_MISS, 0)
    assert used(model) == (1, 1)

    # delete with and without a cover
    assert delete4(model, "10.1.2.16/28", cover=(20, 0xD)) == 0
    assert look4(model, "10.1.2.20") == (lpm.LEVEL_24, 0xD)
    assert used(model) == (1, 0)
    assert delete4(model, "10.1.0.0/20") == 0
    assert look4(model, "10.1.2.20") == (lpm.LEVEL_MISS, 0)
    assert used(model) == (0, 0)


def test_r4_root_route_beside_default(model):
    model.push(list(lpm.tenant_set_words(7, root=ROOT, ipv6_default=1)))
    assert add6(model, "2001:db8::/32", 2) == 0
    assert look6(model, "2001:db8:5::1") == (lpm.LEVEL_SHORT, 2)
    assert look6(model, "2400:cb00::1") == (lpm.LEVEL_DEFAULT, 1)


def test_r4_root_route_alone_and_default_alone(model):
    model.push(list(lpm.tenant_set_words(7, root=ROOT)))
    add6(model, "2001:db8::/32", 2)
    assert look6(model, "2001:db8:5::1") == (lpm.LEVEL_SHORT, 2)
    assert look6(model, "2400:cb00::1") == (lpm.LEVEL_MISS, 0)
    model.push(list(lpm.tenant_set_words(8, root=ROOT, ipv6_default=1)))
    assert look6(model, "2001:db8:5::1", tenant=8) == (lpm.LEVEL_DEFAULT, 1)


def test_r5_slash19_over_four_entry_rows(model):
    add4(model, "10.1.0.0/16", 0xB)
    add4(model, "10.1.40.0/24", 0xE)
    assert add4(model, "10.1.32.0/19", 0xF) == 0
    assert look4(model, "10.1.56.1") == (lpm.LEVEL_24, 0xF)
    assert look4(model, "10.1.40.1") == (lpm.LEVEL_24, 0xE)
    assert look4(model, "10.1.31.255") == (lpm.LEVEL_16, 0xB)
    assert look4(model, "10.1.64.0") == (lpm.LEVEL_16, 0xB)


def test_r8_refused_command_leaks_no_chunk(model):
    add4(model, "10.2.0.0/16", 0x20)
    for third in range(lpm.CHUNKS):
        assert add4(model, f"10.3.{third}.7/32", 0x100 + third) == 0
    assert used(model) == (1, lpm.CHUNKS)
    row = model.next_row
    assert add4(model, "10.2.5.0/28", 0x28) == lpm.CAUSE_NO_CHUNK32
    assert used(model) == (1, lpm.CHUNKS)
    assert look4(model, "10.2.5.1") == (lpm.LEVEL_16, 0x20)
    assert model.error_register == 1 | (row << 16) | (1 << 23) | (lpm.CAUSE_NO_CHUNK32 << 24)

    # all fifteen free level-24 chunks can still be taken
    for index in range(lpm.CHUNKS - 1):
        assert add4(model, f"11.{index}.1.0/24", 0x200 + index) == 0
    assert add4(model, "12.0.1.0/24", 0x2FF) == lpm.CAUSE_NO_CHUNK24
    assert model.error_register == 2 | (row << 16) | (1 << 23) | (lpm.CAUSE_NO_CHUNK32 << 24)


def test_s5_delete_beside_live_level32_chunk(model):
    add4(model, "10.1.0.0/16", 0xA)
    add4(model, "10.1.2.128/25", 0xC)
    add4(model, "10.1.3.0/24", 0xD)
    assert delete4(model, "10.1.3.0/24", cover=(16, 0xA)) == 0
    assert look4(model, "10.1.2.200") == (lpm.LEVEL_32, 0xC)
    assert look4(model, "10.1.3.7") == (lpm.LEVEL_16, 0xA)
    assert used(model) == (1, 1)
    assert delete4(model, "10.1.2.128/25", cover=(16, 0xA)) == 0
    assert look4(model, "10.1.2.200") == (lpm.LEVEL_16, 0xA)
    assert used(model) == (0, 0)


@pytest.mark.parametrize("prefix, address, level", [
    ("10.0.0.0/8", "10.7.7.7", lpm.LEVEL_SHORT),
    ("10.1.0.0/16", "10.1.200.7", lpm.LEVEL_16),
    ("10.1.7.0/24", "10.1.7.200", lpm.LEVEL_24),
    ("10.1.7.7/32", "10.1.7.7", lpm.LEVEL_32),
])
def test_readd_replaces(model, prefix, address, level):
    add4(model, "10.1.7.0/25", 0x1)
    add4(model, "10.1.0.0/20", 0x2)
    assert add4(model, prefix, 0x10) == 0
    state = (used(model), model.short_free)
    assert add4(model, prefix, 0x20) == 0
    assert (used(model), model.short_free) == state
    assert look4(model, address) == (level, 0x20)


@pytest.mark.parametrize("prefix, address, level", [
    ("2001:db8::/32", "2001:db8:1::1", lpm.LEVEL_SHORT),
    ("2001:db8:100::/40", "2001:db8:100::1", lpm.LEVEL_SHORT),
    ("2001:db8:1::/48", "2001:db8:1:2::1", lpm.LEVEL_16),
    ("2001:db8:1:200::/56", "2001:db8:1:2ab::1", lpm.LEVEL_24),
    ("2001:db8:1:2ab::/64", "2001:db8:1:2ab::1", lpm.LEVEL_32),
])
def test_readd_replaces_ipv6(model, prefix, address, level):
    model.push(list(lpm.tenant_set_words(7, root=ROOT)))
    assert add6(model, prefix, 0x10) == 0
    assert add6(model, prefix, 0x20) == 0
    assert look6(model, address) == (level, 0x20)
    assert lpm.SHORT_ENTRIES - model.short_free == (level == lpm.LEVEL_SHORT)


def test_readd_while_short_table_full(model):
    for index in range(lpm.SHORT_ENTRIES):
        assert model.push([lpm.route_add_word(1, 0, 12, index << 20, index)]) == 0
    assert model.push([lpm.route_add_word(1, 0, 12, 99 << 20, 0)]) == lpm.CAUSE_SHORT_FULL
    assert model.push([lpm.route_add_word(1, 0, 12, 5 << 20, 0x55)]) == 0
    assert model.lookup(1, 0, (5 << 20) | 1) == (lpm.LEVEL_SHORT, 0x55)


def test_short_replace_and_delete(model):
    add4(model, "10.0.0.0/8", 1)
    add4(model, "10.128.0.0/9", 2)
    add4(model, "10.0.0.0/8", 3)
    assert model.short_free == lpm.SHORT_ENTRIES - 2
    assert look4(model, "10.1.1.1") == (lpm.LEVEL_SHORT, 3)
    assert look4(model, "10.200.1.1") == (lpm.LEVEL_SHORT, 2)
    assert delete4(model, "10.128.0.0/9") == 0
    assert look4(model, "10.200.1.1") == (lpm.LEVEL_SHORT, 3)
    assert delete4(model, "10.0.0.0/8") == 0
    assert look4(model, "10.200.1.1") == (lpm.LEVEL_MISS, 0)
    assert delete4(model, "10.0.0.0/8") == lpm.CAUSE_NOT_FOUND
    assert model.short_free == lpm.SHORT_ENTRIES


def test_bucket_full_and_way_reuse(model):
    keys = [ipv4("20.0.0.0")]
    for top in (21, 22, 23):
        second = next(s for s in range(256)
                      if lpm.bucket_of(0, 50, (top << 24) | (s << 16)) == lpm.bucket_of(0, 50, keys[0]))
        keys.append((top << 24) | (second << 16))
    for hop, key in enumerate(keys[:3]):
        assert model.push([lpm.route_add_word(50, 0, 16, key, hop)]) == 0
    assert model.push([lpm.route_add_word(50, 0, 24, keys[3], 9)]) == lpm.CAUSE_BUCKET_FULL
    assert used(model) == (0, 0)
    assert model.push([lpm.route_add_word(50, 1, 16, keys[3], 9)]) == 0
    assert model.push(list(lpm.route_delete_words(50, 0, 16, keys[0]))) == 0
    assert model.push([lpm.route_add_word(50, 0, 24, keys[3], 9)]) == 0
    assert model.lookup(50, 0, keys[3] | 5) == (lpm.LEVEL_24, 9)


@pytest.mark.parametrize("words, cause", [
    ([0x0], lpm.CAUSE_OPCODE),
    ([4 << 61], lpm.CAUSE_OPCODE),
    ([5 << 61], lpm.CAUSE_OPCODE),
    ([7 << 61], lpm.CAUSE_OPCODE),
    ([lpm.route_add_word(3, 0, 0, 0, 1)], lpm.CAUSE_LENGTH),
    ([lpm.route_add_word(3, 1, 33, 0, 1)], lpm.CAUSE_LENGTH),
    (list(lpm.route_delete_words(3, 0, 40, 0)), lpm.CAUSE_LENGTH),
    (list(lpm.route_delete_words(3, 0, 8, ipv4("10.0.0.0"))), lpm.CAUSE_NOT_FOUND),
    (list(lpm.route_delete_words(3, 0, 24, ipv4("10.1.3.0"))), lpm.CAUSE_NOT_FOUND),
    (list(lpm.route_delete_words(4, 0, 24, ipv4("10.1.2.0"))), lpm.CAUSE_NOT_FOUND),
    (list(lpm.route_delete_words(3, 1, 24, ipv4("10.1.2.0"))), lpm.CAUSE_NOT_FOUND),
])
def test_refusal_changes_nothing(model, words, cause):
    add4(model, "10.1.2.0/24", 0x12)
    before = (dict(model.routes), used(model), model.short_free)
    row = model.next_row
    assert model.push(words) == cause
    assert (dict(model.routes), used(model), model.short_free) == before
    assert look4(model, "10.1.2.1") == (lpm.LEVEL_24, 0x12)
    assert model.error_register == 1 | (row << 16) | (1 << 23) | (cause << 24)


def test_error_register_keeps_first_and_saturates(model):
    model.push([lpm.route_add_word(3, 0, 8, ipv4("10.0.0.0"), 1)])
    model.push(list(lpm.route_delete_words(3, 0, 9, 0)))
    model.push([0])
    assert model.error_register == 2 | (1 << 16) | (1 << 23) | (lpm.CAUSE_NOT_FOUND << 24)
    model.error_count = 0xFFFE
    model.push([0])
    model.push([0])
    assert model.error_register & 0xFFFF == 0xFFFF
    model.core_reset()
    assert model.error_register == 0


def test_buffer_row_wraps(model):
    for _ in range(63):
        model.push(list(lpm.tenant_set_words(1)))
    model.push([0])
    model.push(list(lpm.tenant_set_words(1)))
    model.push([0])
    assert model.error_register == 2 | (126 << 16) | (1 << 23) | (lpm.CAUSE_OPCODE << 24)
    assert model.next_row == 2


def test_wrong_cover_is_rejected(model):
    add4(model, "10.1.0.0/16", 0xA)
    add4(model, "10.1.2.0/24", 0xB)
    with pytest.raises(lpm.CoverError):
        delete4(model, "10.1.2.0/24")
    with pytest.raises(lpm.CoverError):
        delete4(model, "10.1.2.0/24", cover=(16, 0xB))
    assert delete4(model, "10.1.2.0/24", cover=(16, 0xA)) == 0


def test_holding_registers(model):
    word = lpm.route_add_word(3, 0, 32, ipv4("10.1.2.3"), 0x33)
    assert model.write_command(word, 0x1111) == lpm.SLVERR
    assert look4(model, "10.1.2.3") == (lpm.LEVEL_32, 0x33)
    words = lpm.tenant_set_words(3, ipv4_default=0x44)
    assert model.write_register(lpm.REG_CMD0_LO, words[0] & 0xFFFFFFFF) == lpm.OKAY
    assert model.write_register(lpm.REG_CMD0_HI, words[0] >> 32) == lpm.OKAY
    assert look4(model, "1.1.1.1") == (lpm.LEVEL_MISS, 0)
    assert model.write_register(lpm.REG_CMD1_LO, words[1] & 0xFFFFFFFF) == lpm.OKAY
    assert model.write_register(lpm.REG_CMD1_HI, words[1] >> 32) == lpm.OKAY
    assert look4(model, "1.1.1.1") == (lpm.LEVEL_DEFAULT, 0x44)
    assert model.next_row == 3


def test_ignored_address_bits(model):
    model.push(list(lpm.tenant_set_words(7, root=ROOT)))
    add4(model, "10.1.2.3/32", 0x5, tenant=7)
    add6(model, "2001:db8:1:2ab::/64", 0x6)
    assert model.lookup(7, 0, ipv4("10.1.2.3") | (0xFFFF << 100)) == (lpm.LEVEL_32, 0x5)
    assert model.lookup(7, 1, ipv6("2001:db8:1:2ab::") | (0xFFFFFFFF << 32)) == (lpm.LEVEL_32, 0x6)
    assert model.lookup(7, 1, ipv6("2001:db8:1:2ab::") | (1 << 96)) == (lpm.LEVEL_MISS, 0)


# vector file

def test_vectors_are_deterministic_and_committed():
    lines = gen_vectors.generate()
    assert lines == gen_vectors.generate()
    records = gen_vectors.read_records(lines)
    assert 1500 <= len(records) <= gen_vectors.MAX_RECORDS
    assert lines[0].startswith("// generated by model/gen_vectors.py")
    committed = pathlib.Path(gen_vectors.OUTPUT).read_text().splitlines()
    assert committed == lines, "tests/cases/model_vectors.hex is stale: run model/gen_vectors.py"


def test_vectors_cover_every_level_cause_and_pipe():
    records = gen_vectors.read_records(gen_vectors.generate())
    lookups = [r for r in records if r >> 156 == gen_vectors.RECORD_LOOKUP]
    assert {((r >> 142) & 7, (r >> 145) & 1) for r in lookups} == {
        (level, family) for level in range(6) for family in (0, 1)}
    assert {(r >> 154) & 3 for r in lookups} == {0, 1, 2, 3}
    replayed = lpm.LpmModel()
    causes = set()
    for value in records:
        if value >> 156 == gen_vectors.RECORD_COMMAND:
            two = (value >> 152) & 1
            replayed.write_command(value & ((1 << 64) - 1), (value >> 64) & ((1 << 64) - 1) if two else None)
            causes.add(replayed.last_cause)
    assert causes == set(range(8))


def test_replay_matches_and_catches_a_bad_record():
    lines = gen_vectors.generate()
    assert gen_vectors.replay(lines) == []
    index = next(i for i, line in enumerate(lines) if line.startswith("3"))
    bad = list(lines)
    bad[index] = f"{int(bad[index], 16) ^ (1 << 128):040x}"
    assert gen_vectors.replay(bad) != []


def test_fully_shadowed_route_is_not_found(model):
    assert add4(model, "10.1.0.0/20", 0xA) == 0
    for third in range(16):
        assert add4(model, f"10.1.{third}.0/24", 0xB) == 0
    assert delete4(model, "10.1.0.0/20", cover=None) == lpm.CAUSE_NOT_FOUND
    assert look4(model, "10.1.3.1") == (lpm.LEVEL_24, 0xB)
    assert delete4(model, "10.1.3.0/24", cover=(20, 0xA)) == 0
    assert look4(model, "10.1.3.1") == (lpm.LEVEL_24, 0xA)
    assert delete4(model, "10.1.0.0/20", cover=None) == 0
    assert look4(model, "10.1.3.1") == (lpm.LEVEL_MISS, 0)


# final revision

HASHES = 1 << 16


@pytest.fixture
def ecmp():
    fresh = lpm.LpmModel(ecmp=True)
    yield fresh
    fresh.check_structure()


def group_set(model, group, base, size):
    return model.push([lpm.group_set_word(group, base, size)])


def group4(model, text, group, tenant=3):
    network = ipaddress.IPv4Network(text)
    word = lpm.group_route_add_word(tenant, 0, network.prefixlen, int(network.network_address), group)
    return model.push([word])


def group6(model, text, group, tenant=7):
    _, key, length = gen_vectors.v6_route(text)
    return model.push([lpm.group_route_add_word(tenant, 1, length, key, group)])


def next_hops(model, text, tenant=3):
    """Next hop of every flow hash, in hash order."""
    address = ipv4(text)
    return [model.lookup(tenant, 0, address, flow_hash)[1] for flow_hash in range(HASHES)]


@pytest.mark.parametrize("flow_hash, product, member", [
    (0x0000, 0x00000, 0),
    (0x5555, 0x0FFFF, 0),
    (0x5556, 0x10002, 1),
    (0xAAAA, 0x1FFFE, 1),
    (0xAAAB, 0x20001, 2),
    (0xFFFF, 0x2FFFD, 2),
])
def test_interface_example_member_table(flow_hash, product, member):
    assert flow_hash * 3 == product
    assert lpm.member_select(flow_hash, 3) == member


def test_interface_example_ranges():
    members = [lpm.member_select(flow_hash, 3) for flow_hash in range(HASHES)]
    assert collections.Counter(members) == {0: 21846, 1: 21845, 2: 21845}
    assert members.index(1) == 0x5556 and members.index(2) == 0xAAAB


def test_interface_example_commands(ecmp):
    assert lpm.group_set_word(5, 1000, 3) == 0x8000_0005_0003_03E8
    assert lpm.group_route_add_word(7, 0, 24, ipv4("10.1.2.0"), 5) == 0xA0E6_0005_0A01_0200
    assert lpm.group_set_word(5, 0, 0) == 0x8000_0005_0000_0000
    assert ecmp.push([0x8000_0005_0003_03E8]) == 0
    assert ecmp.push([0xA0E6_0005_0A01_0200]) == 0
    assert look4(ecmp, "10.1.2.9", 7, 0x5556) == (lpm.LEVEL_24, 1001)
    assert look4(ecmp, "10.1.2.9", 7, 0xFFFF) == (lpm.LEVEL_24, 1002)
    assert ecmp.push([0x8000_0005_0000_0000]) == 0
    assert look4(ecmp, "10.1.2.9", 7, 0x5556) == (lpm.LEVEL_MISS, 0)
    assert look4(ecmp, "10.1.2.9", 7, 0xFFFF) == (lpm.LEVEL_MISS, 0)


def test_interface_example_range_limit(ecmp):
    assert group4(ecmp, "10.1.2.0/24", 15) == 0
    assert lpm.group_set_word(15, 16380, 4) == 0x8000_000F_0004_3FFC
    assert ecmp.push([0x8000_000F_0004_3FFC]) == 0
    assert look4(ecmp, "10.1.2.9", flow_hash=0xC000) == (lpm.LEVEL_24, 16383)
    row = ecmp.next_row
    assert ecmp.push([0x8000_000F_0005_3FFC]) == lpm.CAUSE_GROUP_RANGE
    assert look4(ecmp, "10.1.2.9", flow_hash=0xC000) == (lpm.LEVEL_24, 16383)
    assert ecmp.error_register == error_value(1, row, lpm.CAUSE_GROUP_RANGE)
    assert ecmp.error_register >> 24 == 0b1000


@pytest.mark.parametrize("size", range(lpm.MAX_GROUP_SIZE + 1))
def test_every_group_size(ecmp, size):
    base = 1000 + 37 * size
    assert group4(ecmp, "10.1.2.0/24", 6) == 0
    assert group_set(ecmp, 6, base, size) == 0
    for flow_hash in (0x0000, 0x0001, 0x1000, 0x7FFF, 0x8000, 0xC000, 0xFFFE, 0xFFFF):
        if size == 0:
            assert look4(ecmp, "10.1.2.9", flow_hash=flow_hash) == (lpm.LEVEL_MISS, 0)
        else:
            member = (flow_hash * size) >> 16
            assert member < size
            assert look4(ecmp, "10.1.2.9", flow_hash=flow_hash) == (lpm.LEVEL_24, base + member)


@pytest.mark.parametrize("size", [17, 18, 24, 31])
def test_group_size_above_16_refused(ecmp, size):
    assert group_set(ecmp, 6, 500, 4) == 0
    assert group4(ecmp, "10.1.2.0/24", 6) == 0
    row = ecmp.next_row
    assert group_set(ecmp, 6, 500, size) == lpm.CAUSE_GROUP_RANGE
    assert group_set(ecmp, 6, 0, size) == lpm.CAUSE_GROUP_RANGE
    assert (ecmp.group_base[6], ecmp.group_size[6]) == (500, 4)
    assert look4(ecmp, "10.1.2.9", flow_hash=0xFFFF) == (lpm.LEVEL_24, 503)
    assert ecmp.error_register == error_value(2, row, lpm.CAUSE_GROUP_RANGE)


@pytest.mark.parametrize("size", range(1, lpm.MAX_GROUP_SIZE + 1))
def test_member_spread_over_every_hash(ecmp, size):
    base = 2000
    group_set(ecmp, 9, base, size)
    group4(ecmp, "10.1.2.0/24", 9)
    hops = next_hops(ecmp, "10.1.2.9")
    counts = collections.Counter(hops)
    assert set(counts) == set(range(base, base + size))
    assert max(counts.values()) - min(counts.values()) <= 1
    assert hops == sorted(hops), "each member takes one contiguous range of hashes"
    if size == 16:
        assert hops == [base + (flow_hash >> 12) for flow_hash in range(HASHES)]
    if size == 1:
        assert counts == {base: HASHES}


# members that the interface's worked examples give, by size and hash
WORKED_MEMBERS = {
    3: {0x0000: 0, 0x5555: 0, 0x5556: 1, 0xAAAA: 1, 0xAAAB: 2, 0xFFFF: 2},
    4: {0xC000: 3},
}


@pytest.mark.parametrize("size", range(1, lpm.MAX_GROUP_SIZE + 1))
def test_every_size_against_every_hash(ecmp, size):
    base = lpm.NEXT_HOPS - size
    assert group_set(ecmp, 6, base, size) == 0
    assert group4(ecmp, "10.1.2.0/24", 6) == 0
    address = ipv4("10.1.2.9")
    results = [ecmp.lookup(3, 0, address, flow_hash) for flow_hash in range(HASHES)]
    assert results == [(lpm.LEVEL_24, base + ((flow_hash * size) >> 16)) for flow_hash in range(HASHES)]

    members = [hop - base for _, hop in results]
    for flow_hash, member in WORKED_MEMBERS.get(size, {}).items():
        assert members[flow_hash] == member
    if size == 1:
        assert set(members) == {0}
    if size == 3:
        assert collections.Counter(members) == {0: 21846, 1: 21845, 2: 21845}
    if size == 16:
        assert members == [flow_hash >> 12 for flow_hash in range(HASHES)]
    assert results[-1] == (lpm.LEVEL_24, 16383)


def test_empty_group_misses_for_every_hash(ecmp):
    ecmp.push(list(lpm.tenant_set_words(3, ipv4_default=0x44)))
    assert group4(ecmp, "10.1.2.0/24", 6) == 0
    assert group_set(ecmp, 6, 16383, 0) == 0
    address = ipv4("10.1.2.9")
    assert {ecmp.lookup(3, 0, address, flow_hash) for flow_hash in range(HASHES)} == {(lpm.LEVEL_MISS, 0)}
    assert look4(ecmp, "10.1.3.9") == (lpm.LEVEL_DEFAULT, 0x44)


def test_every_size_above_16_refused(ecmp):
    assert group_set(ecmp, 6, 700, 5) == 0
    assert group4(ecmp, "10.1.2.0/24", 6) == 0
    row = ecmp.next_row
    for size in range(lpm.MAX_GROUP_SIZE + 1, 32):
        assert group_set(ecmp, 6, 0, size) == lpm.CAUSE_GROUP_RANGE
        assert (ecmp.group_base[6], ecmp.group_size[6]) == (700, 5)
        for flow_hash in (0x0000, 0x3333, 0x3334, 0xFFFF):
            assert look4(ecmp, "10.1.2.9", flow_hash=flow_hash) == (lpm.LEVEL_24, 700 + flow_hash * 5 // HASHES)
    assert ecmp.error_register == error_value(15, row, lpm.CAUSE_GROUP_RANGE)


@pytest.mark.parametrize("base, size, accepted", [
    (16380, 4, True),
    (16380, 5, False),
    (16383, 1, True),
    (16383, 2, False),
    (16383, 0, True),
    (16368, 16, True),
    (16369, 16, False),
    (16367, 17, False),
    (0, 16, True),
])
def test_base_near_16383(ecmp, base, size, accepted):
    assert group_set(ecmp, 3, 10, 2) == 0
    assert group4(ecmp, "10.1.2.0/24", 3) == 0
    row = ecmp.next_row
    cause = group_set(ecmp, 3, base, size)
    if not accepted:
        assert cause == lpm.CAUSE_GROUP_RANGE
        assert ecmp.error_register == error_value(1, row, lpm.CAUSE_GROUP_RANGE)
        assert look4(ecmp, "10.1.2.9", flow_hash=0xFFFF) == (lpm.LEVEL_24, 11)
        return
    assert cause == 0
    assert ecmp.error_register == 0
    if size == 0:
        assert look4(ecmp, "10.1.2.9", flow_hash=0xFFFF) == (lpm.LEVEL_MISS, 0)
        return
    hops = set(next_hops(ecmp, "10.1.2.9"))
    assert hops == set(range(base, base + size))
    assert max(hops) <= 16383


def test_group_rewrite_takes_base_and_size_together(ecmp):
    group4(ecmp, "10.1.2.0/24", 4)
    group4(ecmp, "10.1.0.0/16", 4)
    for base, size in ((100, 2), (16380, 4), (0, 16), (200, 5), (0, 0), (300, 1), (16368, 16)):
        assert group_set(ecmp, 4, base, size) == 0
        for address, level in (("10.1.2.9", lpm.LEVEL_24), ("10.1.7.1", lpm.LEVEL_16)):
            for flow_hash in (0x0000, 0x3333, 0xFFFF):
                expect = (level, base + lpm.member_select(flow_hash, size)) if size else (lpm.LEVEL_MISS, 0)
                assert look4(ecmp, address, flow_hash=flow_hash) == expect
    group_set(ecmp, 5, 7000, 7)
    assert look4(ecmp, "10.1.2.9", flow_hash=0xFFFF) == (lpm.LEVEL_24, 16383)


@pytest.mark.parametrize("prefix, address, level", [
    ("10.0.0.0/8", "10.7.7.7", lpm.LEVEL_SHORT),
    ("10.1.0.0/16", "10.1.200.7", lpm.LEVEL_16),
    ("10.1.7.0/24", "10.1.7.200", lpm.LEVEL_24),
    ("10.1.7.7/32", "10.1.7.7", lpm.LEVEL_32),
])
def test_route_rewrites_between_next_hop_and_group(ecmp, prefix, address, level):
    add4(ecmp, "10.1.7.0/25", 0x1)
    add4(ecmp, "10.1.0.0/20", 0x2)
    group_set(ecmp, 1, 0x100, 3)
    group_set(ecmp, 2, 0x200, 16)
    assert add4(ecmp, prefix, 0x10) == 0
    state = (used(ecmp), ecmp.short_free)
    for value, flow_hash, expect in ((lpm.Group(1), 0xFFFF, 0x102), (lpm.Group(2), 0xFFFF, 0x20F),
                                     (lpm.Group(2), 0x1FFF, 0x201), (0x20, 0xFFFF, 0x20),
                                     (lpm.Group(1), 0x0000, 0x100)):
        if isinstance(value, lpm.Group):
            assert group4(ecmp, prefix, value.number) == 0
        else:
            assert add4(ecmp, prefix, value) == 0
        assert (used(ecmp), ecmp.short_free) == state
        assert look4(ecmp, address, flow_hash=flow_hash) == (level, expect)


@pytest.mark.parametrize("prefix, address, level, family", [
    ("10.0.0.0/8", "10.7.7.7", lpm.LEVEL_SHORT, 0),
    ("0.0.0.0/1", "10.7.7.7", lpm.LEVEL_SHORT, 0),
    ("10.1.0.0/16", "10.1.200.7", lpm.LEVEL_16, 0),
    ("10.1.7.0/24", "10.1.7.200", lpm.LEVEL_24, 0),
    ("10.1.7.7/32", "10.1.7.7", lpm.LEVEL_32, 0),
    ("2001:db8::/32", "2001:db8:1::1", lpm.LEVEL_SHORT, 1),
    ("2001:db8:100::/40", "2001:db8:100::1", lpm.LEVEL_SHORT, 1),
    ("2001:db8:1::/48", "2001:db8:1:2::1", lpm.LEVEL_16, 1),
    ("2001:db8:1:200::/56", "2001:db8:1:2ab::1", lpm.LEVEL_24, 1),
    ("2001:db8:1:2ab::/64", "2001:db8:1:2ab::1", lpm.LEVEL_32, 1),
])
def test_group_named_from_each_level(ecmp, prefix, address, level, family):
    ecmp.push(list(lpm.tenant_set_words(7, root=ROOT, ipv4_default=0x44, ipv6_default=0x66)))
    group_set(ecmp, 12, 0x3000, 11)
    if family:
        assert group6(ecmp, prefix, 12) == 0
    else:
        assert group4(ecmp, prefix, 12, tenant=7) == 0
    look = look6 if family else look4
    for flow_hash in (0x0000, 0x5D17, 0x5D18, 0xFFFF):
        member = lpm.member_select(flow_hash, 11)
        assert look(ecmp, address, 7, flow_hash) == (level, 0x3000 + member)
    group_set(ecmp, 12, 0x3000, 0)
    assert look(ecmp, address, 7, 0xFFFF) == (lpm.LEVEL_MISS, 0)


def test_empty_group_hides_shorter_routes_and_default(ecmp):
    ecmp.push(list(lpm.tenant_set_words(3, ipv4_default=0x44)))
    add4(ecmp, "10.0.0.0/8", 0x8)
    add4(ecmp, "10.1.0.0/16", 0x16)
    group4(ecmp, "10.1.2.0/24", 0)
    assert look4(ecmp, "10.1.2.9", flow_hash=0x1234) == (lpm.LEVEL_MISS, 0)
    assert look4(ecmp, "10.1.3.9", flow_hash=0x1234) == (lpm.LEVEL_16, 0x16)
    assert look4(ecmp, "11.1.3.9", flow_hash=0x1234) == (lpm.LEVEL_DEFAULT, 0x44)
    group_set(ecmp, 0, 0x500, 2)
    assert look4(ecmp, "10.1.2.9", flow_hash=0x8000) == (lpm.LEVEL_24, 0x501)


def test_pivot_pushing_with_group_routes(ecmp):
    group_set(ecmp, 8, 0x800, 4)
    group_set(ecmp, 9, 0x900, 5)
    assert group4(ecmp, "10.1.0.0/16", 8) == 0
    assert add4(ecmp, "10.1.2.0/24", 0xA) == 0
    assert used(ecmp) == (1, 0)
    assert look4(ecmp, "10.1.3.1", flow_hash=0xFFFF) == (lpm.LEVEL_16, 0x803)
    assert look4(ecmp, "10.1.2.1", flow_hash=0xFFFF) == (lpm.LEVEL_24, 0xA)

    # group /20 over a level-24 pivot, pushed into the level-32 chunk
    assert add4(ecmp, "10.1.2.16/28", 0xC) == 0
    assert group4(ecmp, "10.1.0.0/20", 9) == 0
    assert group4(ecmp, "10.1.2.0/24", 9) == 0
    assert used(ecmp) == (1, 1)
    assert look4(ecmp, "10.1.2.200", flow_hash=0x0000) == (lpm.LEVEL_24, 0x900)
    assert look4(ecmp, "10.1.2.20", flow_hash=0xFFFF) == (lpm.LEVEL_32, 0xC)
    assert look4(ecmp, "10.1.5.1", flow_hash=0xFFFF) == (lpm.LEVEL_24, 0x904)
    assert look4(ecmp, "10.1.16.1", flow_hash=0x8000) == (lpm.LEVEL_16, 0x802)

    # deletes naming group covers release the chunks
    assert delete4(ecmp, "10.1.2.16/28", cover=(24, lpm.Group(9))) == 0
    assert used(ecmp) == (1, 0)
    assert look4(ecmp, "10.1.2.20", flow_hash=0xFFFF) == (lpm.LEVEL_24, 0x904)
    assert delete4(ecmp, "10.1.2.0/24", cover=(20, lpm.Group(9))) == 0
    assert delete4(ecmp, "10.1.0.0/20", cover=(16, lpm.Group(8))) == 0
    assert used(ecmp) == (0, 0)
    assert look4(ecmp, "10.1.2.20", flow_hash=0x4000) == (lpm.LEVEL_16, 0x801)


def test_group_cover_word_and_checks(ecmp):
    _, word1 = lpm.route_delete_words(3, 0, 24, ipv4("10.1.2.0"), cover=(16, lpm.Group(13)))
    assert word1 == (1 << 63) | (16 << 57) | (13 << 43) | (1 << 42)
    group4(ecmp, "10.1.0.0/16", 13)
    add4(ecmp, "10.1.2.0/24", 0xB)
    with pytest.raises(lpm.CoverError):
        delete4(ecmp, "10.1.2.0/24", cover=(16, 13))
    with pytest.raises(lpm.CoverError):
        delete4(ecmp, "10.1.2.0/24", cover=(16, lpm.Group(12)))
    with pytest.raises(lpm.CoverError):
        ecmp.push([lpm.route_delete_words(3, 0, 24, ipv4("10.1.2.0"))[0], word1 | (1 << 47)])
    assert delete4(ecmp, "10.1.2.0/24", cover=(16, lpm.Group(13))) == 0


def test_shadowed_group_route(ecmp):
    group_set(ecmp, 2, 0x20, 2)
    assert group4(ecmp, "10.1.0.0/23", 2) == 0
    add4(ecmp, "10.1.0.0/24", 0xA)
    add4(ecmp, "10.1.1.0/24", 0xB)
    assert delete4(ecmp, "10.1.0.0/23") == lpm.CAUSE_NOT_FOUND
    assert delete4(ecmp, "10.1.1.0/24", cover=(23, lpm.Group(2))) == 0
    assert look4(ecmp, "10.1.1.1", flow_hash=0xFFFF) == (lpm.LEVEL_24, 0x21)
    assert delete4(ecmp, "10.1.0.0/23") == 0


def test_core_reset_empties_every_group(ecmp):
    for group in range(lpm.GROUPS):
        group_set(ecmp, group, 100 * group, 1 + group)
    ecmp.axi_reset()
    group4(ecmp, "10.1.2.0/24", 7)
    assert look4(ecmp, "10.1.2.9", flow_hash=0xFFFF) == (lpm.LEVEL_24, 707)
    ecmp.core_reset()
    assert ecmp.group_size == [0] * lpm.GROUPS
    assert look4(ecmp, "10.1.2.9", flow_hash=0xFFFF) == (lpm.LEVEL_MISS, 0)
    for group in range(lpm.GROUPS):
        group4(ecmp, f"10.2.{group}.0/24", group)
        assert look4(ecmp, f"10.2.{group}.1", flow_hash=0xFFFF) == (lpm.LEVEL_MISS, 0)
    group_set(ecmp, 7, 900, 2)
    assert look4(ecmp, "10.2.7.1", flow_hash=0xFFFF) == (lpm.LEVEL_24, 901)


@pytest.mark.parametrize("word", [
    lpm.group_set_word(5, 1000, 3),
    lpm.group_route_add_word(3, 0, 24, ipv4("10.1.2.0"), 5),
])
def test_base_refuses_group_commands(model, word):
    add4(model, "10.1.2.0/24", 0x12)
    row = model.next_row
    assert model.push([word]) == lpm.CAUSE_OPCODE
    assert model.error_register == error_value(1, row, lpm.CAUSE_OPCODE)
    assert look4(model, "10.1.2.9", flow_hash=0xFFFF) == (lpm.LEVEL_24, 0x12)
    assert look4(model, "10.1.2.9", flow_hash=0x0000) == (lpm.LEVEL_24, 0x12)


def test_group_commands_take_one_word(ecmp):
    word = lpm.group_set_word(5, 1000, 3)
    assert ecmp.write_register(lpm.REG_CMD0_LO, word & 0xFFFFFFFF) == lpm.OKAY
    assert ecmp.write_register(lpm.REG_CMD0_HI, word >> 32) == lpm.OKAY
    assert ecmp.next_row == 1 and ecmp.group_size[5] == 3
    assert ecmp.write_register(lpm.REG_CMD1_HI, 0) == lpm.SLVERR
    assert ecmp.write_command(lpm.group_route_add_word(3, 0, 24, ipv4("10.1.2.0"), 5)) == lpm.OKAY
    assert ecmp.next_row == 2
    assert look4(ecmp, "10.1.2.9", flow_hash=0xFFFF) == (lpm.LEVEL_24, 1002)


# every bit outside the fields of each group command
GROUP_SET_RESERVED = ((1 << 64) - 1) ^ ((0x7 << 61) | (0xF << 32) | (0x1F << 16) | 0x3FFF)
GROUP_ROUTE_RESERVED = 0x3FF << 36


def test_reserved_bits_of_group_commands_ignored():
    clean = lpm.LpmModel(ecmp=True)
    reserved = lpm.LpmModel(ecmp=True)
    assert lpm.group_set_word(5, 1000, 3) | GROUP_SET_RESERVED == 0x9FFF_FFF5_FFE3_C3E8
    commands = [
        (lpm.group_set_word(5, 1000, 3), GROUP_SET_RESERVED, 0),
        (lpm.group_set_word(12, 16380, 4), GROUP_SET_RESERVED, 0),
        (lpm.group_set_word(12, 100, 17), GROUP_SET_RESERVED, lpm.CAUSE_GROUP_RANGE),
        (lpm.group_set_word(13, 16383, 2), GROUP_SET_RESERVED, lpm.CAUSE_GROUP_RANGE),
        (lpm.group_route_add_word(7, 0, 24, ipv4("10.1.2.0"), 5), GROUP_ROUTE_RESERVED, 0),
        (lpm.route_add_word(7, 0, 32, ipv4("10.1.2.3"), 0x33), 0, 0),
        (lpm.group_route_add_word(7, 0, 32, ipv4("10.1.2.3"), 12), GROUP_ROUTE_RESERVED, 0),
        (lpm.group_route_add_word(7, 0, 33, ipv4("10.1.3.0"), 12), GROUP_ROUTE_RESERVED, lpm.CAUSE_LENGTH),
        (lpm.group_route_add_word(7, 0, 0, 0, 12), GROUP_ROUTE_RESERVED, lpm.CAUSE_LENGTH),
    ]
    for word, bits, cause in commands:
        assert clean.push([word]) == cause
        assert reserved.write_command(word | bits) == lpm.OKAY
        assert reserved.last_cause == cause

    assert (reserved.group_base, reserved.group_size) == (clean.group_base, clean.group_size)
    assert reserved.routes == clean.routes
    assert reserved.error_register == clean.error_register == error_value(4, 2, lpm.CAUSE_GROUP_RANGE)
    for text in ("10.1.2.9", "10.1.2.3", "10.1.3.9"):
        for flow_hash in (0x0000, 0x3FFF, 0x5556, 0xC000, 0xFFFF):
            assert look4(reserved, text, 7, flow_hash) == look4(clean, text, 7, flow_hash)
    assert look4(reserved, "10.1.2.9", 7, 0x5556) == (lpm.LEVEL_24, 1001)
    assert look4(reserved, "10.1.2.3", 7, 0xC000) == (lpm.LEVEL_32, 16383)


@pytest.mark.parametrize("word, cause", [
    (lpm.group_route_add_word(3, 0, 0, 0, 1), lpm.CAUSE_LENGTH),
    (lpm.group_route_add_word(3, 1, 33, 0, 1), lpm.CAUSE_LENGTH),
    (lpm.group_route_add_word(3, 0, 63, ipv4("10.1.2.0"), 1), lpm.CAUSE_LENGTH),
    ((0 << 61) | lpm.group_route_add_word(3, 0, 24, 0, 1) & ((1 << 61) - 1), lpm.CAUSE_OPCODE),
    ((6 << 61) | lpm.group_route_add_word(3, 0, 24, 0, 1) & ((1 << 61) - 1), lpm.CAUSE_OPCODE),
    ((7 << 61) | lpm.group_route_add_word(3, 0, 24, 0, 1) & ((1 << 61) - 1), lpm.CAUSE_OPCODE),
])
def test_group_route_refusals(ecmp, word, cause):
    group4(ecmp, "10.1.2.0/24", 1)
    before = (dict(ecmp.routes), used(ecmp), ecmp.short_free)
    row = ecmp.next_row
    assert ecmp.push([word]) == cause
    assert (dict(ecmp.routes), used(ecmp), ecmp.short_free) == before
    assert ecmp.error_register == error_value(1, row, cause)


def test_group_route_refused_for_resources(ecmp):
    keys = [ipv4("20.0.0.0")]
    for top in (21, 22, 23):
        second = next(s for s in range(256)
                      if lpm.bucket_of(0, 50, (top << 24) | (s << 16)) == lpm.bucket_of(0, 50, keys[0]))
        keys.append((top << 24) | (second << 16))
    for key in keys[:3]:
        assert ecmp.push([lpm.group_route_add_word(50, 0, 16, key, 1)]) == 0
    assert ecmp.push([lpm.group_route_add_word(50, 0, 16, keys[3], 1)]) == lpm.CAUSE_BUCKET_FULL
    for index in range(lpm.SHORT_ENTRIES):
        assert ecmp.push([lpm.group_route_add_word(1, 0, 12, index << 20, 2)]) == 0
    assert ecmp.push([lpm.group_route_add_word(1, 0, 12, 99 << 20, 2)]) == lpm.CAUSE_SHORT_FULL
    assert ecmp.push([lpm.group_route_add_word(1, 0, 12, 5 << 20, 3)]) == 0
    group_set(ecmp, 3, 0x33, 1)
    assert ecmp.lookup(1, 0, (5 << 20) | 1, 0xFFFF) == (lpm.LEVEL_SHORT, 0x33)


# final revision vectors

def replayed_lookups(lines):
    """Each lookup record with the route and group that answer it."""
    model = lpm.LpmModel(ecmp=True)
    causes = set()
    found = []
    for value in gen_vectors_final.read_records(lines):
        kind = (value >> 156) & 0xF
        if kind == gen_vectors.RECORD_COMMAND:
            two = (value >> 152) & 1
            model.write_command(value & ((1 << 64) - 1), (value >> 64) & ((1 << 64) - 1) if two else None)
            causes.add(model.last_cause)
        elif kind == gen_vectors.RECORD_LOOKUP:
            tenant, family = (value >> 146) & 0xFF, (value >> 145) & 1
            route = model.longest_match(tenant, family, value & ((1 << 128) - 1))
            named = model.routes[route] if route is not None else None
            size = model.group_size[named.number] if isinstance(named, lpm.Group) else None
            found.append((route, named, size, (value >> 142) & 7, value >> 160))
    return found, causes


def test_final_vectors_are_deterministic_and_committed():
    lines = gen_vectors_final.generate()
    assert lines == gen_vectors_final.generate()
    records = gen_vectors_final.read_records(lines)
    assert 2500 <= len(records) <= gen_vectors_final.MAX_RECORDS
    assert lines[0].startswith("// generated by model/gen_vectors_final.py")
    committed = pathlib.Path(gen_vectors_final.OUTPUT).read_text().splitlines()
    assert committed == lines, "tests/cases/model_vectors_final.hex is stale: run model/gen_vectors_final.py"


def test_final_vectors_cover_groups_sizes_levels_and_causes():
    lines = gen_vectors_final.generate()
    found, causes = replayed_lookups(lines)
    assert causes == set(range(lpm.CAUSE_GROUP_RANGE + 1))
    grouped = [entry for entry in found if isinstance(entry[1], lpm.Group)]
    assert {size for _, _, size, _, _ in grouped} == set(range(lpm.MAX_GROUP_SIZE + 1))
    assert {(lpm.level_of(route.length), route.family) for route, _, size, _, _ in grouped if size} == {
        (level, family) for level in range(lpm.LEVEL_SHORT, lpm.LEVEL_32 + 1) for family in (0, 1)}
    assert {named.number for _, named, _, _, _ in grouped} == set(range(lpm.GROUPS))
    assert any(size == 0 and level == lpm.LEVEL_MISS for _, _, size, level, _ in grouped)
    errors = [value & 0xFFFFFFFF for value in gen_vectors_final.read_records(lines)
              if (value >> 156) & 0xF == gen_vectors.RECORD_ERROR]
    assert any(value >> 24 == lpm.CAUSE_GROUP_RANGE for value in errors)


def test_final_replay_matches_and_catches_a_wrong_hash():
    lines = gen_vectors_final.generate()
    assert gen_vectors_final.replay(lines) == []
    found, _ = replayed_lookups(lines)
    lookup_lines = [i for i, line in enumerate(lines) if not line.startswith("//")
                    and (int(line, 16) >> 156) & 0xF == gen_vectors.RECORD_LOOKUP]
    target = next(index for index, entry in zip(lookup_lines, found) if entry[2] and entry[2] >= 2)
    bad = list(lines)
    bad[target] = f"{int(bad[target], 16) ^ (1 << 175):044x}"
    assert gen_vectors_final.replay(bad) != []
    bad = list(lines)
    bad[-1] = f"{int(bad[-1], 16) | (1 << 160):044x}"
    assert gen_vectors_final.replay(bad) != []


# member-select rehearsal

# members that the specification's rehearsal examples give, for size 3
REHEARSAL_MEMBERS = {0x0000: 0, 0x0055: 0, 0x0356: 1, 0x00AA: 1, 0x01AB: 2, 0x00FF: 2}


@pytest.fixture
def rehearsal():
    fresh = lpm.LpmModel(ecmp=True, mapping="rehearsal")
    yield fresh
    fresh.check_structure()


def test_interim_mapping_is_the_default():
    assert lpm.LpmModel(ecmp=True).mapping == "interim"
    assert lpm.member_select(0x12F0, 16) == lpm.member_select(0x12F0, 16, "interim") == 1
    with pytest.raises(ValueError):
        lpm.LpmModel(ecmp=True, mapping="approved")
    with pytest.raises(ValueError):
        lpm.member_select(0x1234, 3, "approved")


def test_rehearsal_fold():
    assert lpm.fold_hash(0x12F0) == 0xE2F0
    assert lpm.fold_hash(0x0356) == 0x5556
    folded = [lpm.fold_hash(flow_hash) for flow_hash in range(HASHES)]
    assert sorted(folded) == list(range(HASHES))
    for flow_hash, value in enumerate(folded):
        assert value & 0xFF == flow_hash & 0xFF
        assert value >> 8 == (flow_hash >> 8) ^ (flow_hash & 0xFF)
        assert lpm.fold_hash(value) == flow_hash


@pytest.mark.parametrize("size", range(1, lpm.MAX_GROUP_SIZE + 1))
def test_rehearsal_member_below_size_for_every_hash(size):
    members = [lpm.member_select(flow_hash, size, "rehearsal") for flow_hash in range(HASHES)]
    assert members == [(lpm.fold_hash(flow_hash) * size) >> 16 for flow_hash in range(HASHES)]
    assert max(members) < size
    counts = collections.Counter(members)
    assert set(counts) == set(range(size))
    assert max(counts.values()) - min(counts.values()) <= 1
    assert counts == collections.Counter(lpm.member_select(flow_hash, size) for flow_hash in range(HASHES))
    if size > 1:
        assert members != sorted(members), "the rehearsal's ranges are not contiguous in the hash"


def test_rehearsal_size_16_takes_the_top_folded_nibble():
    members = [lpm.member_select(flow_hash, 16, "rehearsal") for flow_hash in range(HASHES)]
    assert members == [((flow_hash >> 12) ^ (flow_hash >> 4)) & 0xF for flow_hash in range(HASHES)]
    assert members[0x12F0] == 14


@pytest.mark.parametrize("flow_hash, member", sorted(REHEARSAL_MEMBERS.items()))
def test_rehearsal_example_members(rehearsal, flow_hash, member):
    assert rehearsal.push([0x8000_0005_0003_03E8]) == 0
    assert rehearsal.push([0xA0E6_0005_0A01_0200]) == 0
    assert lpm.member_select(flow_hash, 3, "rehearsal") == member
    assert look4(rehearsal, "10.1.2.9", 7, flow_hash) == (lpm.LEVEL_24, 1000 + member)


@pytest.mark.parametrize("size", range(lpm.MAX_GROUP_SIZE + 1))
def test_rehearsal_lookup_of_every_size(rehearsal, size):
    base = lpm.NEXT_HOPS - max(size, 1)
    assert group4(rehearsal, "10.1.2.0/24", 6) == 0
    assert group_set(rehearsal, 6, base, size) == 0
    address = ipv4("10.1.2.9")
    results = [rehearsal.lookup(3, 0, address, flow_hash) for flow_hash in range(0, HASHES, 7)]
    if size == 0:
        assert set(results) == {(lpm.LEVEL_MISS, 0)}
    else:
        assert results == [(lpm.LEVEL_24, base + lpm.member_select(lpm.fold_hash(flow_hash), size))
                           for flow_hash in range(0, HASHES, 7)]
        assert max(hop for _, hop in results) <= 16383


def test_rehearsal_vectors_are_deterministic_and_committed():
    lines = gen_vectors_final.generate(mapping="rehearsal")
    assert lines == gen_vectors_final.generate(mapping="rehearsal")
    assert lines[0].startswith("// generated by model/gen_vectors_final.py --mapping rehearsal")
    committed = pathlib.Path(gen_vectors_final.OUTPUT_REHEARSAL).read_text().splitlines()
    assert committed == lines, "tests/cases/model_vectors_eco1.hex is stale: run make -C model vectors-eco1"


def test_rehearsal_vectors_fold_the_final_hashes():
    final = gen_vectors_final.read_records(gen_vectors_final.generate())
    eco1 = gen_vectors_final.read_records(gen_vectors_final.generate(mapping="rehearsal"))
    assert len(final) == len(eco1)
    for old, new in zip(final, eco1):
        assert new & ((1 << 160) - 1) == old & ((1 << 160) - 1)
        assert new >> 160 == lpm.fold_hash(old >> 160)


def test_rehearsal_vectors_tell_the_mappings_apart():
    lines = gen_vectors_final.generate(mapping="rehearsal")
    assert gen_vectors_final.replay(lines, "rehearsal") == []
    mismatches = gen_vectors_final.replay(lines, "interim")
    assert len(mismatches) > 100
    assert {entry[1] for entry in mismatches} == {"lookup"}
    assert gen_vectors_final.replay(gen_vectors_final.generate(), "rehearsal") != []
