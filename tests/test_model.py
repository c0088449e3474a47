import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.mre_model import (  # noqa: E402
    COUNT_ACCEPTED,
    COUNT_COPIES,
    COUNT_MALFORMED,
    COUNT_NON_DF,
    COUNT_SPLIT_HORIZON,
    COUNT_VNI_MISS,
    COUNT_VTEP_MISS,
    COUNT_WALK_BOUND,
    ID_VALUE,
    INVALID,
    MALFORMED_REASONS,
    NON_DF,
    PASS,
    REG_COMMIT,
    REG_CONTEXTS,
    REG_DISP,
    REG_DRAINED,
    REG_ID,
    REG_MARKER,
    REG_STAGE,
    SPLIT_HORIZON,
    TABLE_FLOOD,
    TABLE_SEGMENT,
    TABLE_VNI_BUCKET,
    TABLE_VNI_STASH,
    TABLE_VTEP,
    VNI_MASKS,
    Descriptor,
    Engine,
    FloodNode,
    Member,
    RegisterMap,
    SegmentEntry,
    SliceTables,
    TopTables,
    VniEntry,
    VtepEntry,
    commit_word,
    count_address,
    filter_member,
    pack_vni_bucket,
    pack_vtep_row,
    parse_header,
    vni_hash,
    vni_lookup,
    vtep_hash,
    vtep_key,
    vtep_lookup,
    vtep_unhash,
    window_word,
)
from model.placement import (  # noqa: E402
    VtepPlacement,
    direct_mapped_fit,
    insert_tunnels,
    move_allowed,
    place_tunnels,
    place_vnis,
    random_tunnels,
    random_vnis,
)

SOURCE_IP = 0x0A010203
INNER = bytes((0x80 + index) & 0xFF for index in range(64))


def build_header(
    vni=0x00ABCD,
    source_ip=SOURCE_IP,
    tags=(),
    ethertype=0x0800,
    version=4,
    ihl=5,
    flags_fragment=0x4000,
    protocol=17,
    udp_port=4789,
    vxlan_flags=0x08,
    inner=INNER,
):
    ethernet = bytes.fromhex("01005e000001") + bytes.fromhex("020000000001")
    for tpid in tags:
        ethernet += tpid.to_bytes(2, "big") + (0x0064).to_bytes(2, "big")
    ethernet += ethertype.to_bytes(2, "big")

    ip = bytes([(version << 4) | ihl, 0]) + (0x05DC).to_bytes(2, "big") + (0x1234).to_bytes(2, "big")
    ip += flags_fragment.to_bytes(2, "big") + bytes([64, protocol]) + (0xBEEF).to_bytes(2, "big")
    ip += source_ip.to_bytes(4, "big") + (0xEF000001).to_bytes(4, "big")
    ip += bytes(range(1, 1 + 4 * max(ihl - 5, 0)))

    udp = (0xC000).to_bytes(2, "big") + udp_port.to_bytes(2, "big") + (0x05C8).to_bytes(2, "big") + bytes(2)
    vxlan = bytes([vxlan_flags, 0x11, 0x22, 0x33]) + vni.to_bytes(3, "big") + bytes([0x44])

    # trailing payload bytes are nonzero so that zero fill is visible
    packet = ethernet + ip + udp + vxlan + inner + bytes([0xEE] * 64)
    return packet[:128]


# parsing

@pytest.mark.parametrize(
    "tags, offset",
    [((), 50), ((0x8100,), 54), ((0x88A8,), 54), ((0x88A8, 0x8100), 58), ((0x8100, 0x8100), 58)],
)
def test_vlan_tags(tags, offset):
    parsed = parse_header(build_header(tags=tags))
    assert not parsed.malformed
    assert parsed.tags == len(tags)
    assert parsed.offset == offset
    assert parsed.vni == 0x00ABCD
    assert parsed.source_ip == SOURCE_IP
    assert parsed.valid_bytes == 64
    assert parsed.inner == INNER


@pytest.mark.parametrize("ihl, offset", [(5, 50), (15, 90)])
def test_ihl_limits(ihl, offset):
    parsed = parse_header(build_header(ihl=ihl, vni=0xFEDCBA, source_ip=0xC0A80101))
    assert not parsed.malformed
    assert parsed.ihl == ihl
    assert parsed.offset == offset
    assert parsed.vni == 0xFEDCBA
    assert parsed.source_ip == 0xC0A80101


@pytest.mark.parametrize("tag_count", [0, 1, 2])
@pytest.mark.parametrize("ihl", range(5, 16))
def test_every_offset(tag_count, ihl):
    parsed = parse_header(build_header(tags=(0x8100,) * tag_count, ihl=ihl))
    offset = 14 + 4 * tag_count + 4 * ihl + 16
    valid_bytes = min(64, 128 - offset)
    assert parsed.offset == offset
    assert parsed.valid_bytes == valid_bytes
    assert parsed.inner == INNER[:valid_bytes] + bytes(64 - valid_bytes)


def test_largest_offsets():
    deepest = parse_header(build_header(tags=(0x88A8, 0x8100), ihl=15))
    assert (deepest.offset, deepest.valid_bytes) == (98, 30)
    assert deepest.inner[:30] == INNER[:30]
    assert deepest.inner[30:] == bytes(34)
    assert deepest.cp_hdr >> (8 * 30) == 0

    next_deepest = parse_header(build_header(tags=(0x8100, 0x8100), ihl=14))
    assert (next_deepest.offset, next_deepest.valid_bytes) == (94, 34)
    assert next_deepest.inner[34:] == bytes(30)

    shallowest_short = parse_header(build_header(ihl=9))
    assert (shallowest_short.offset, shallowest_short.valid_bytes) == (66, 62)


MALFORMED_CASES = [
    ("vlan_depth", dict(tags=(0x8100, 0x8100, 0x8100))),
    ("vlan_depth", dict(tags=(0x88A8, 0x8100, 0x88A8))),
    ("ethertype", dict(ethertype=0x86DD)),
    ("ethertype", dict(tags=(0x8100,), ethertype=0x0806)),
    ("version", dict(version=6)),
    ("ihl", dict(ihl=4)),
    ("ihl", dict(ihl=0)),
    ("fragment", dict(flags_fragment=0x2000)),
    ("fragment", dict(flags_fragment=0x0001)),
    ("fragment", dict(flags_fragment=0x1000)),
    ("protocol", dict(protocol=6)),
    ("udp_port", dict(udp_port=4790)),
    ("udp_port", dict(udp_port=0xB512)),
    ("vxlan_flag", dict(vxlan_flags=0xF7)),
    ("vxlan_flag", dict(vxlan_flags=0x00)),
]


def test_every_reason_has_a_case():
    assert {reason for reason, _ in MALFORMED_CASES} == set(MALFORMED_REASONS)


@pytest.mark.parametrize("reason, changes", MALFORMED_CASES)
def test_malformed(reason, changes):
    parsed = parse_header(build_header(**changes))
    assert parsed.malformed
    assert parsed.reason == reason

    engine = Engine()
    outcome = engine.accept(1, build_header(**changes))
    assert outcome.copies == ()
    counters = engine.slices[1].counters
    assert counters[COUNT_ACCEPTED] == 1
    assert counters[COUNT_MALFORMED] == 1
    assert counters[COUNT_VNI_MISS] == 0
    assert counters[COUNT_VTEP_MISS] == 0


@pytest.mark.parametrize(
    "changes",
    [dict(flags_fragment=0x0000), dict(flags_fragment=0x4000), dict(flags_fragment=0x8000), dict(vxlan_flags=0xFF)],
)
def test_ignored_fields(changes):
    assert not parse_header(build_header(**changes)).malformed


def test_window_word_order():
    header = build_header()
    word = window_word(header)
    assert (word >> 96) & 0xFFFF == 0x0008
    assert parse_header(word) == parse_header(header)


# hashes

def xorshift_masks():
    state = 0x4D524501
    masks = []
    for _ in range(32):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        masks.append(state & 0xFFFFFF)
    return masks


def gf2_rank(rows):
    rank = 0
    rows = list(rows)
    while rows:
        pivot = rows.pop()
        if pivot == 0:
            continue
        rank += 1
        top = pivot.bit_length() - 1
        rows = [row ^ pivot if row >> top & 1 else row for row in rows]
    return rank


def test_vni_masks_follow_the_stream():
    assert [mask for way in VNI_MASKS for mask in way] == xorshift_masks()


def test_vni_mask_ranks():
    for way in range(4):
        assert gf2_rank(VNI_MASKS[way]) == 8
    for first in range(4):
        for second in range(first + 1, 4):
            assert gf2_rank(VNI_MASKS[first] + VNI_MASKS[second]) == 16
    assert gf2_rank(sum(VNI_MASKS, ())) == 24


def test_vni_hash_bits():
    rng = random.Random(7)
    for _ in range(200):
        vni = rng.getrandbits(24)
        for way in range(4):
            expected = sum((bin(vni & VNI_MASKS[way][bit]).count("1") & 1) << bit for bit in range(8))
            assert vni_hash(vni, way) == expected
    assert all(vni_hash(0, way) == 0 for way in range(4))


def invert_gf2(columns):
    # columns[j] is the image of input bit j, and the rows are reduced beside an identity
    size = len(columns)
    rows = []
    for bit in range(size):
        row = sum(((columns[j] >> bit) & 1) << j for j in range(size))
        rows.append([row, 1 << bit])
    for column in range(size):
        pivot = next(index for index in range(column, size) if rows[index][0] >> column & 1)
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for index in range(size):
            if index != column and rows[index][0] >> column & 1:
                rows[index][0] ^= rows[column][0]
                rows[index][1] ^= rows[column][1]
    return [augment for _, augment in rows]


def apply_gf2(rows, value):
    return sum((bin(row & value).count("1") & 1) << bit for bit, row in enumerate(rows))


def test_vtep_hash_is_a_bijection():
    columns = [vtep_hash(1 << bit) for bit in range(32)]
    assert gf2_rank(columns) == 32

    forward = [sum(((column >> bit) & 1) << j for j, column in enumerate(columns)) for bit in range(32)]
    inverse = invert_gf2(columns)
    rng = random.Random(11)
    samples = [0, 1, 0xFFFFFFFF, 0x80000000, SOURCE_IP] + [rng.getrandbits(32) for _ in range(5000)]
    for ip in samples:
        hashed = vtep_hash(ip)
        assert hashed == apply_gf2(forward, ip)
        assert apply_gf2(inverse, hashed) == ip
        assert vtep_unhash(hashed) == ip
        assert vtep_hash(vtep_unhash(ip)) == ip


def test_vtep_key_fields():
    assert vtep_hash(1) == 0x00042021
    key = vtep_key(1)
    assert (key.bank, key.row, key.tag, key.sel) == (1, 0x08, 0x108, 0x08)


# formats

def test_vni_entry_layout():
    entry = VniEntry(True, 0xABCDEF, 0x1234, 0x1A5, True)
    word = entry.pack()
    assert word == (1 << 63) | (0xABCDEF << 39) | (0x1234 << 23) | (0x1A5 << 14) | (1 << 13)
    assert VniEntry.unpack(word) == entry
    bucket = pack_vni_bucket(VniEntry(), entry)
    assert bucket == word << 64


def test_flood_node_layout():
    members = tuple(Member(True, index % 2 == 1, 10 + index, 0x100000 + index) for index in range(4))
    node = FloodNode(members, 0x155, False)
    word = node.pack()
    for index, member in enumerate(members):
        assert (word >> (29 * index)) & ((1 << 29) - 1) == member.pack()
    assert (word >> 116) & 0x1FF == 0x155
    assert (word >> 125) & 1 == 0
    assert word >> 126 == 0
    assert FloodNode.unpack(word) == node
    assert Member(True, True, 63, 0x1FFFFF).pack() == (1 << 29) - 1


def test_vtep_and_segment_layout():
    entry = VtepEntry(True, 0x3FFFFF, 0xA5)
    assert entry.pack() == (1 << 31) | (0x3FFFFF << 9) | (0xA5 << 1)
    assert pack_vtep_row(VtepEntry(), entry) == entry.pack() << 32
    segment = SegmentEntry(1 << 63, 1 << 0, 0xABCDEF)
    assert segment.pack() == (1 << 63) | (1 << 64) | (0xABCDEF << 128)
    assert SegmentEntry.unpack(segment.pack()) == segment


def test_descriptor_layout():
    descriptor = Descriptor(0x1FFFFF, 0x2A, True, True, False, 30, 0xBEEF, 0x123456, 0xFFFFFFFFFFFF)
    word = descriptor.pack()
    assert word & 0x1FFFFF == 0x1FFFFF
    assert (word >> 21) & 0x3F == 0x2A
    assert (word >> 27) & 0x7 == 0b011
    assert (word >> 30) & 0x7F == 30
    assert (word >> 37) & 0xFFFF == 0xBEEF
    assert (word >> 53) & 0xFFFFFF == 0x123456
    assert (word >> 77) & 0x7 == 0
    assert word >> 80 == 0xFFFFFFFFFFFF
    assert Descriptor.unpack(word) == descriptor
    with pytest.raises(ValueError):
        Descriptor(port=64).pack()


# lookups

def test_vni_lookup_order():
    tables = SliceTables()
    vni = 0x00ABCD
    late = VniEntry(True, vni, 3, 0, True)
    early = VniEntry(True, vni, 2, 0, True)
    stashed = VniEntry(True, vni, 1, 0, True)

    tables.stash[5] = stashed.pack()
    assert vni_lookup(tables, vni) == stashed

    tables.vni[3][vni_hash(vni, 3)] = pack_vni_bucket(late, VniEntry())
    assert vni_lookup(tables, vni) == late

    tables.vni[1][vni_hash(vni, 1)] = pack_vni_bucket(VniEntry(), early)
    assert vni_lookup(tables, vni) == early

    tables.vni[1][vni_hash(vni, 1)] = pack_vni_bucket(VniEntry(False, vni, 9, 0, True), early)
    assert vni_lookup(tables, vni) == early
    assert vni_lookup(tables, vni ^ 1) is None


def test_vtep_lookup_with_displacement():
    top = TopTables()
    key = vtep_key(SOURCE_IP)
    top.disp[key.sel] = 0x5A
    row = key.row ^ 0x5A
    other = VtepEntry(True, key.tag ^ 1, 40)

    top.vtep[key.bank][row] = pack_vtep_row(other, VtepEntry(True, key.tag, 33))
    result = vtep_lookup(top, SOURCE_IP)
    assert (result.hit, result.segment, result.bank, result.row) == (True, 33, key.bank, row)

    top.vtep[key.bank][row] = pack_vtep_row(VtepEntry(True, key.tag, 21), VtepEntry(True, key.tag, 33))
    assert vtep_lookup(top, SOURCE_IP).segment == 21

    top.disp[key.sel] = 0
    assert (vtep_lookup(top, SOURCE_IP).hit, vtep_lookup(top, SOURCE_IP).segment) == (False, 0)


# filter and walk

LOCAL_PORT = 3
DF_PORT = 9
NON_DF_PORT = 10
PLAIN_PORT = 11
SEGMENT = SegmentEntry(1 << LOCAL_PORT, 1 << DF_PORT, 0xABCDEF)


def test_filter_rule():
    assert filter_member(Member(True, False, PLAIN_PORT, 1), SEGMENT) == PASS
    assert filter_member(Member(True, True, DF_PORT, 1), SEGMENT) == PASS
    assert filter_member(Member(True, False, LOCAL_PORT, 1), SEGMENT) == SPLIT_HORIZON
    assert filter_member(Member(True, True, LOCAL_PORT, 1), SEGMENT) == SPLIT_HORIZON
    assert filter_member(Member(True, True, NON_DF_PORT, 1), SEGMENT) == NON_DF
    assert filter_member(Member(True, False, NON_DF_PORT, 1), SEGMENT) == PASS
    assert filter_member(Member(False, True, LOCAL_PORT, 1), SEGMENT) == INVALID


VNI = 0x00ABCD
BD = 0x1234
HEAD = 5
SEGMENT_INDEX = 7
META = (0xFEED << 48) | 0x0123456789AB


def loaded_engine(nodes, has_list=True, vni_hit=True, vtep_hit=True):
    registers = RegisterMap(Engine())
    if vni_hit:
        entry = VniEntry(True, VNI, BD, HEAD, has_list)
        registers.write_row(TABLE_VNI_BUCKET, (2 << 8) | vni_hash(VNI, 2), pack_vni_bucket(VniEntry(), entry))
    for index, node in nodes.items():
        registers.write_row(TABLE_FLOOD, index, node.pack())

    key = vtep_key(SOURCE_IP)
    registers.write(REG_DISP + key.sel, 0x33)
    if vtep_hit:
        row = (key.row ^ 0x33) << 2 | key.bank
        registers.write_row(TABLE_VTEP, row, pack_vtep_row(VtepEntry(True, key.tag, SEGMENT_INDEX)))
    registers.write_row(TABLE_SEGMENT, SEGMENT_INDEX, SEGMENT.pack())
    registers.write_row(TABLE_SEGMENT, 0, SegmentEntry(0, 0, 0x000777).pack())
    return registers


def plain(port, nexthop=None, multihomed=False):
    return Member(True, multihomed, port, port if nexthop is None else nexthop)


def send(registers, slice_index=0, **changes):
    return registers.engine.accept(slice_index, build_header(**changes), META)


def test_walk_split_horizon_and_non_df():
    node = FloodNode((plain(LOCAL_PORT), plain(PLAIN_PORT), plain(NON_DF_PORT, multihomed=True),
                      plain(DF_PORT, multihomed=True)), 0, True)
    registers = loaded_engine({HEAD: node})
    outcome = send(registers)

    assert [copy.descriptor.port for copy in outcome.copies] == [PLAIN_PORT, DF_PORT]
    assert [copy.descriptor.last for copy in outcome.copies] == [False, True]
    first = outcome.copies[0].descriptor
    assert (first.bd, first.sh_label, first.vtep_hit, first.valid_bytes) == (BD, 0xABCDEF, True, 64)
    assert first.meta == META & ((1 << 48) - 1)
    assert outcome.copies[0].desc == first.pack()
    assert outcome.copies[0].hdr == int.from_bytes(INNER, "little")

    counters = registers.engine.slices[0].counters
    assert counters[COUNT_SPLIT_HORIZON] == 1
    assert counters[COUNT_NON_DF] == 1
    assert counters[COUNT_COPIES] == 2
    assert counters[COUNT_WALK_BOUND] == 0


def test_walk_order_and_last_bit():
    first = FloodNode((plain(20), Member(), plain(21), plain(LOCAL_PORT)), 300, False)
    second = FloodNode((plain(22), plain(23), plain(NON_DF_PORT, multihomed=True), Member()), 0, True)
    outcome = send(loaded_engine({HEAD: first, 300: second}))
    assert [copy.descriptor.port for copy in outcome.copies] == [20, 21, 22, 23]
    assert [copy.descriptor.last for copy in outcome.copies] == [False, False, False, True]
    assert outcome.walk.nodes == 2


def test_last_bit_unknown_when_final_node_drops():
    first = FloodNode((plain(20), plain(21), Member(), Member()), 6, False)
    second = FloodNode((plain(LOCAL_PORT), Member(), Member(), Member()), 0, True)
    outcome = send(loaded_engine({HEAD: first, 6: second}))
    assert [copy.descriptor.last for copy in outcome.copies] == [False, False]


def test_looping_list_stops_at_bound():
    loop = FloodNode((plain(30), plain(LOCAL_PORT), Member(), Member()), HEAD, False)
    registers = loaded_engine({HEAD: loop})
    outcome = send(registers)

    assert outcome.walk.nodes == 512
    assert len(outcome.copies) == 512
    assert [copy.descriptor.last for copy in outcome.copies].count(True) == 1
    assert outcome.copies[-1].descriptor.last
    counters = registers.engine.slices[0].counters
    assert counters[COUNT_WALK_BOUND] == 1
    assert counters[COUNT_SPLIT_HORIZON] == 512
    assert counters[COUNT_COPIES] == 512

    # a list of exactly 512 nodes ends on its own last bit and is not an event
    chain = {index: FloodNode((plain(1), Member(), Member(), Member()), index + 1, False) for index in range(511)}
    chain[511] = FloodNode((plain(1), Member(), Member(), Member()), 0, True)
    registers = RegisterMap(Engine())
    registers.write_row(TABLE_VNI_BUCKET, vni_hash(VNI, 0), pack_vni_bucket(VniEntry(True, VNI, BD, 0, True)))
    for index, node in chain.items():
        registers.write_row(TABLE_FLOOD, index, node.pack())
    outcome = send(registers)
    assert len(outcome.copies) == 512
    assert registers.engine.slices[0].counters[COUNT_WALK_BOUND] == 0


def test_empty_list():
    registers = loaded_engine({HEAD: FloodNode((plain(20),) * 4, 0, True)}, has_list=False)
    outcome = send(registers)
    assert outcome.copies == ()
    assert outcome.walk is None
    counters = registers.engine.slices[0].counters
    assert counters[COUNT_ACCEPTED] == 1
    assert sum(counters[1:]) == 0


def test_every_member_dropped():
    first = FloodNode((plain(LOCAL_PORT), plain(NON_DF_PORT, multihomed=True), Member(), Member()), 9, False)
    second = FloodNode((plain(NON_DF_PORT, multihomed=True),) * 4, 0, True)
    registers = loaded_engine({HEAD: first, 9: second})
    outcome = send(registers)
    assert outcome.copies == ()
    counters = registers.engine.slices[0].counters
    assert (counters[COUNT_SPLIT_HORIZON], counters[COUNT_NON_DF], counters[COUNT_COPIES]) == (1, 5, 0)


def test_misses():
    node = FloodNode((plain(LOCAL_PORT), plain(PLAIN_PORT), Member(), Member()), 0, True)

    registers = loaded_engine({HEAD: node}, vtep_hit=False)
    outcome = send(registers)
    assert [copy.descriptor.port for copy in outcome.copies] == [LOCAL_PORT, PLAIN_PORT]
    assert all(not copy.descriptor.vtep_hit and copy.descriptor.sh_label == 0x000777 for copy in outcome.copies)
    assert registers.engine.slices[0].counters[COUNT_VTEP_MISS] == 1

    registers = loaded_engine({HEAD: node}, vni_hit=False, vtep_hit=False)
    assert send(registers).copies == ()
    counters = registers.engine.slices[0].counters
    assert (counters[COUNT_VNI_MISS], counters[COUNT_VTEP_MISS], counters[COUNT_COPIES]) == (1, 1, 0)


# register map

def test_register_map():
    node = FloodNode((plain(PLAIN_PORT), Member(), Member(), Member()), 0, True)
    registers = loaded_engine({HEAD: node})

    assert registers.read(REG_ID) == ID_VALUE
    assert registers.read(REG_CONTEXTS) == 16
    registers.write(REG_MARKER, 0xF)
    assert registers.read(REG_DRAINED) == 0xF
    registers.write(REG_ID, 0)
    assert registers.read(REG_ID) == ID_VALUE
    assert registers.read(0x0004) == 0
    assert registers.read(REG_COMMIT) == 0
    assert registers.read(count_address(0, 8)) == 0

    registers.write(REG_STAGE + 7, 0x12345678)
    assert registers.read(REG_STAGE + 7) == 0x12345678
    registers.write(REG_DISP + 127, 0x1FF)
    assert registers.read(REG_DISP + 127) == 0xFF

    for slice_index in range(4):
        send(registers, slice_index)
    send(registers, 2)
    assert [registers.read(count_address(k, COUNT_COPIES)) for k in range(4)] == [1, 1, 2, 1]

    # one slice written, the other three keep the old node
    registers.write_row(TABLE_FLOOD, HEAD, FloodNode((plain(40), plain(41), Member(), Member()), 0, True).pack(), 2)
    assert len(send(registers, 2).copies) == 2
    assert len(send(registers, 3).copies) == 1

    # stash reached through its own table code
    registers.write_row(TABLE_VNI_BUCKET, (2 << 8) | vni_hash(VNI, 2), 0, 1)
    assert send(registers, 1).copies == ()
    registers.write_row(TABLE_VNI_STASH, 6, VniEntry(True, VNI, BD, HEAD, True).pack(), 1)
    assert len(send(registers, 1).copies) == 1

    # a target above four writes no slice, an unknown table code writes nothing
    registers.write_row(TABLE_FLOOD, HEAD, 0, 5)
    registers.write(REG_COMMIT, commit_word(9, 0))
    assert len(send(registers, 0).copies) == 1

    copies_before = registers.read(count_address(1, COUNT_COPIES))
    registers.engine.core_reset()
    assert copies_before > 0
    assert registers.read(count_address(1, COUNT_COPIES)) == 0
    assert registers.read(REG_STAGE + 7) == 0x12345678
    assert registers.read(REG_DISP + 127) == 0xFF
    assert len(send(registers, 1).copies) == 1


# placement

SEEDS = range(1, 21)


def load_vtep(placement, segments):
    registers = RegisterMap(Engine())
    for sel, disp in enumerate(placement.disp):
        registers.write(REG_DISP + sel, disp)
    for bank, rows in enumerate(placement.table_rows(segments)):
        for row, value in enumerate(rows):
            registers.write_row(TABLE_VTEP, (row << 2) | bank, value)
    return registers.engine.top


def test_vtep_placement():
    unplaced = {}
    for seed in SEEDS:
        source_ips = random_tunnels(1024, seed)
        placement = place_tunnels(source_ips)
        unplaced[seed] = len(placement.unplaced)
        direct = direct_mapped_fit(source_ips)
        print(f"seed {seed}: {unplaced[seed]} of 1024 tunnels unplaced, {direct} fit direct-mapped")
        assert direct < 700

        segments = {ip: index % 256 for index, ip in enumerate(source_ips)}
        top = load_vtep(placement, segments)
        for ip in source_ips:
            result = vtep_lookup(top, ip)
            assert result.hit == (ip not in placement.unplaced)
            assert result.segment == (segments[ip] if result.hit else 0)
    assert set(unplaced.values()) == {0}


def source_at(bank, row, sel, high):
    return vtep_unhash((high << 17) | (sel << 10) | (row << 2) | bank)


def test_move_refuses_rows_traded_under_one_tag():
    # 10.0.0.1 and 10.67.158.251: bank 1, select 0x21, one tag, rows 0x48 and 0x25
    keys = [vtep_key(0x0A000001), vtep_key(0x0A439EFB)]
    assert keys[0].tag == keys[1].tag and keys[0].bank == keys[1].bank == 1
    assert keys[0].row ^ keys[1].row == 0x6D
    placement = VtepPlacement()
    assert not move_allowed(placement, keys, 0x00, 0x6D)
    assert not move_allowed(placement, keys, 0x11, 0x7C)
    assert move_allowed(placement, keys, 0x00, 0x6E)


def test_move_needs_room_beside_old_entries():
    # x and y of one group in rows a and b, each beside a tunnel of another group
    a, b = 0x12, 0x34
    x, y = source_at(0, a, 5, 1), source_at(0, b, 5, 2)
    placement = VtepPlacement()
    placement.rows[0][a] += [x, source_at(0, a, 9, 3)]
    placement.rows[0][b] += [y, source_at(0, b, 9, 4)]
    keys = [vtep_key(x), vtep_key(y)]
    assert not move_allowed(placement, keys, 0, a ^ b)
    assert move_allowed(placement, keys, 0, 0x01)


def test_tunnels_inserted_one_at_a_time():
    worst = 0
    for seed in SEEDS:
        source_ips = random_tunnels(1024, seed)
        placement = insert_tunnels(source_ips)
        worst = max(worst, len(placement.unplaced))
        segments = {ip: index % 256 for index, ip in enumerate(source_ips)}
        top = load_vtep(placement, segments)
        for ip in source_ips:
            result = vtep_lookup(top, ip)
            assert result.hit == (ip not in placement.unplaced)
            assert result.segment == (segments[ip] if result.hit else 0)
    print(f"worst unplaced tunnels inserted one at a time over {len(SEEDS)} seeds: {worst}")
    assert worst <= 3


def fewest_misses(vnis):
    places = [[(way, vni_hash(vni, way), slot) for way in range(4) for slot in range(2)] for vni in vnis]
    owner = {}

    def augment(index, seen):
        for place in places[index]:
            if place not in seen:
                seen.add(place)
                if place not in owner or augment(owner[place], seen):
                    owner[place] = index
                    return True
        return False

    limit = sys.getrecursionlimit()
    sys.setrecursionlimit(10000)
    try:
        return len(vnis) - sum(augment(index, set()) for index in range(len(vnis)))
    finally:
        sys.setrecursionlimit(limit)


def test_vni_placement():
    worst = 0
    for seed in SEEDS:
        vnis = random_vnis(2048, seed)
        table = place_vnis(vnis)
        print(f"seed {seed}: {table.cuckoo_misses} VNIs found no bucket, "
              f"{len(table.stash)} in the stash, {len(table.unplaced)} of 2048 unplaced")
        worst = max(worst, len(table.unplaced))
        assert len(table.unplaced) <= table.cuckoo_misses
        assert len(table.stash) == min(8, table.cuckoo_misses)

        # the exhaustive search should miss no more often than an optimal assignment
        if seed <= 5:
            assert table.cuckoo_misses == fewest_misses(vnis)

        entries = {vni: VniEntry(True, vni, index, index % 512, True) for index, vni in enumerate(vnis)}
        registers = RegisterMap(Engine())
        for way, rows in enumerate(table.bucket_rows(entries)):
            for bucket, value in enumerate(rows):
                registers.write_row(TABLE_VNI_BUCKET, (way << 8) | bucket, value, 3)
        for index, word in enumerate(table.stash_words(entries)):
            registers.write_row(TABLE_VNI_STASH, index, word, 3)
        tables = registers.engine.slices[3].tables
        for vni in vnis:
            expected = None if vni in table.unplaced else entries[vni]
            assert vni_lookup(tables, vni) == expected
    print(f"worst unplaced VNIs over {len(SEEDS)} seeds: {worst}")


def test_placement_is_deterministic():
    vnis = random_vnis(2048, 5)
    assert place_vnis(vnis).slots == place_vnis(vnis).slots
    tunnels = random_tunnels(1024, 5)
    assert place_tunnels(tunnels).disp == place_tunnels(tunnels).disp
    assert random_tunnels(1024, 5) == tunnels
