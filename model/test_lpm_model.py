"""Reference model against worked examples."""

import ipaddress
import pathlib

import pytest

import gen_vectors
import lpm_model as lpm
from gen_vectors import ipv4, ipv6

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


def look4(model, text, tenant=3):
    return model.lookup(tenant, 0, ipv4(text))


def look6(model, text, tenant=7):
    return model.lookup(tenant, 1, ipv6(text))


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
