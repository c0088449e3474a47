from dataclasses import dataclass, field, fields

WINDOW_BYTES = 128
INNER_BYTES = 64
VXLAN_PORT = 4789
IPV4_TYPE = 0x0800
UDP_PROTOCOL = 17
TPIDS = (0x8100, 0x88A8)
MAX_TAGS = 2

SLICES = 4
VNI_WAYS = 4
VNI_BUCKETS = 256
STASH_ENTRIES = 8
NODES = 512
WALK_BOUND = 512
MEMBERS_PER_NODE = 4
VTEP_BANKS = 4
VTEP_ROWS = 256
DISP_ENTRIES = 128
SEGMENTS = 256

MASK32 = 0xFFFFFFFF

VNI_MASKS = (
    (0xBE98F8, 0x9439A8, 0x89CB78, 0x34916B, 0x282187, 0x0F7F6B, 0xAEB5DA, 0xAEF350),
    (0x5097F2, 0x74D485, 0x6CDA17, 0xE77980, 0x36E20B, 0x8F31B0, 0x9F3DEC, 0x7C7BDD),
    (0xFB1C1E, 0x62E5E2, 0x08802D, 0xAB04CB, 0x7CCF92, 0x50DBF5, 0xE45C22, 0x6012D2),
    (0x7170AF, 0xFB0C3D, 0xEE25E3, 0x17108A, 0xCF59A9, 0xB89ED4, 0x2AE9C5, 0x5B134C),
)

COUNT_ACCEPTED = 0
COUNT_MALFORMED = 1
COUNT_VNI_MISS = 2
COUNT_VTEP_MISS = 3
COUNT_COPIES = 4
COUNT_SPLIT_HORIZON = 5
COUNT_NON_DF = 6
COUNT_WALK_BOUND = 7
COUNTERS = 8

MALFORMED_REASONS = (
    "vlan_depth",
    "ethertype",
    "version",
    "ihl",
    "fragment",
    "protocol",
    "udp_port",
    "vxlan_flag",
)


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def parity(value):
    return bin(value).count("1") & 1


# records

class Record:
    LAYOUT = ()

    def pack(self):
        word = 0
        for name, low, width in self.LAYOUT:
            value = int(getattr(self, name))
            if value < 0 or value >> width:
                raise ValueError(f"{type(self).__name__}.{name} = {value:#x} does not fit {width} bits")
            word |= value << low
        return word

    @classmethod
    def unpack(cls, word):
        values = {}
        for name, low, width in cls.LAYOUT:
            value = bits(word, low, width)
            values[name] = bool(value) if width == 1 else value
        return cls(**values)


@dataclass(frozen=True)
class VniEntry(Record):
    valid: bool = False
    vni: int = 0
    bd: int = 0
    head: int = 0
    has_list: bool = False

    LAYOUT = (("valid", 63, 1), ("vni", 39, 24), ("bd", 23, 16), ("head", 14, 9), ("has_list", 13, 1))


@dataclass(frozen=True)
class Member(Record):
    valid: bool = False
    multihomed: bool = False
    port: int = 0
    nexthop: int = 0

    LAYOUT = (("valid", 28, 1), ("multihomed", 27, 1), ("port", 21, 6), ("nexthop", 0, 21))


@dataclass(frozen=True)
class FloodNode:
    members: tuple = (Member(), Member(), Member(), Member())
    next: int = 0
    last: bool = True

    def pack(self):
        if len(self.members) != MEMBERS_PER_NODE:
            raise ValueError("a flood node holds exactly four members")
        if not 0 <= self.next < NODES:
            raise ValueError(f"next node {self.next} out of range")
        word = 0
        for index, member in enumerate(self.members):
            word |= member.pack() << (29 * index)
        return word | (self.next << 116) | (int(self.last) << 125)

    @classmethod
    def unpack(cls, word):
        members = tuple(Member.unpack(bits(word, 29 * index, 29)) for index in range(MEMBERS_PER_NODE))
        return cls(members, bits(word, 116, 9), bool(bits(word, 125, 1)))


@dataclass(frozen=True)
class VtepEntry(Record):
    valid: bool = False
    tag: int = 0
    segment: int = 0

    LAYOUT = (("valid", 31, 1), ("tag", 9, 22), ("segment", 1, 8))


@dataclass(frozen=True)
class SegmentEntry(Record):
    local_ports: int = 0
    df_ports: int = 0
    sh_label: int = 0

    LAYOUT = (("local_ports", 0, 64), ("df_ports", 64, 64), ("sh_label", 128, 24))


@dataclass(frozen=True)
class Descriptor(Record):
    nexthop: int = 0
    port: int = 0
    multihomed: bool = False
    last: bool = False
    vtep_hit: bool = False
    valid_bytes: int = 0
    bd: int = 0
    sh_label: int = 0
    meta: int = 0

    LAYOUT = (
        ("nexthop", 0, 21),
        ("port", 21, 6),
        ("multihomed", 27, 1),
        ("last", 28, 1),
        ("vtep_hit", 29, 1),
        ("valid_bytes", 30, 7),
        ("bd", 37, 16),
        ("sh_label", 53, 24),
        ("meta", 80, 48),
    )


def pack_pair(entry0, entry1, width):
    return (entry1 << width) | entry0


def unpack_pair(row, width):
    return bits(row, 0, width), bits(row, width, width)


def pack_vni_bucket(entry0=VniEntry(), entry1=VniEntry()):
    return pack_pair(entry0.pack(), entry1.pack(), 64)


def unpack_vni_bucket(row):
    return tuple(VniEntry.unpack(word) for word in unpack_pair(row, 64))


def pack_vtep_row(entry0=VtepEntry(), entry1=VtepEntry()):
    return pack_pair(entry0.pack(), entry1.pack(), 32)


def unpack_vtep_row(row):
    return tuple(VtepEntry.unpack(word) for word in unpack_pair(row, 32))


# header parsing

@dataclass(frozen=True)
class Parsed:
    malformed: bool
    reason: str = None
    tags: int = 0
    ihl: int = 0
    source_ip: int = 0
    vni: int = 0
    offset: int = 0
    inner: bytes = bytes(INNER_BYTES)
    valid_bytes: int = 0

    @property
    def cp_hdr(self):
        return int.from_bytes(self.inner, "little")


def window_bytes(window):
    if isinstance(window, int):
        return window.to_bytes(WINDOW_BYTES, "little")
    data = bytes(window)
    if len(data) > WINDOW_BYTES:
        raise ValueError(f"header window holds {WINDOW_BYTES} bytes, got {len(data)}")
    return data.ljust(WINDOW_BYTES, b"\0")


def window_word(data):
    return int.from_bytes(window_bytes(data), "little")


def parse_header(window):
    data = window_bytes(window)

    def field_at(start, size):
        return int.from_bytes(data[start:start + size], "big")

    # ethernet and vlan tags
    tags = 0
    ethertype = field_at(12, 2)
    while ethertype in TPIDS:
        if tags == MAX_TAGS:
            return Parsed(True, "vlan_depth", tags)
        tags += 1
        ethertype = field_at(12 + 4 * tags, 2)
    if ethertype != IPV4_TYPE:
        return Parsed(True, "ethertype", tags)

    # ipv4
    ip_start = 14 + 4 * tags
    version = data[ip_start] >> 4
    ihl = data[ip_start] & 0xF
    if version != 4:
        return Parsed(True, "version", tags, ihl)
    if ihl < 5:
        return Parsed(True, "ihl", tags, ihl)
    more_fragments = data[ip_start + 6] & 0x20
    fragment_offset = field_at(ip_start + 6, 2) & 0x1FFF
    if more_fragments or fragment_offset:
        return Parsed(True, "fragment", tags, ihl)
    if data[ip_start + 9] != UDP_PROTOCOL:
        return Parsed(True, "protocol", tags, ihl)
    source_ip = field_at(ip_start + 12, 4)

    # udp and vxlan
    udp_start = ip_start + 4 * ihl
    if field_at(udp_start + 2, 2) != VXLAN_PORT:
        return Parsed(True, "udp_port", tags, ihl, source_ip)
    vxlan_start = udp_start + 8
    if not data[vxlan_start] & 0x08:
        return Parsed(True, "vxlan_flag", tags, ihl, source_ip)
    vni = field_at(vxlan_start + 4, 3)

    # inner header, zero past the window
    offset = vxlan_start + 8
    valid_bytes = min(INNER_BYTES, WINDOW_BYTES - offset)
    inner = data[offset:offset + valid_bytes].ljust(INNER_BYTES, b"\0")
    return Parsed(False, None, tags, ihl, source_ip, vni, offset, inner, valid_bytes)


# hashes

def vni_hash(vni, way):
    return sum(parity(vni & mask) << index for index, mask in enumerate(VNI_MASKS[way]))


def vni_buckets(vni):
    return tuple(vni_hash(vni, way) for way in range(VNI_WAYS))


def vtep_hash(source_ip):
    value = source_ip & MASK32
    value ^= (value << 13) & MASK32
    value ^= value >> 17
    return value ^ ((value << 5) & MASK32)


def _undo_left_shift(value, shift):
    result = value
    step = shift
    while step < 32:
        result ^= (value << step) & MASK32
        step += shift
    return result


def _undo_right_shift(value, shift):
    result = value
    step = shift
    while step < 32:
        result ^= value >> step
        step += shift
    return result


def vtep_unhash(hashed):
    value = _undo_left_shift(hashed & MASK32, 5)
    value = _undo_right_shift(value, 17)
    return _undo_left_shift(value, 13)


@dataclass(frozen=True)
class VtepKey:
    bank: int
    row: int
    tag: int
    sel: int


def vtep_key(source_ip):
    hashed = vtep_hash(source_ip)
    return VtepKey(bits(hashed, 0, 2), bits(hashed, 2, 8), bits(hashed, 10, 22), bits(hashed, 10, 7))


# tables

@dataclass
class SliceTables:
    vni: list = field(default_factory=lambda: [[0] * VNI_BUCKETS for _ in range(VNI_WAYS)])
    stash: list = field(default_factory=lambda: [0] * STASH_ENTRIES)
    flood: list = field(default_factory=lambda: [0] * NODES)


@dataclass
class TopTables:
    vtep: list = field(default_factory=lambda: [[0] * VTEP_ROWS for _ in range(VTEP_BANKS)])
    segment: list = field(default_factory=lambda: [0] * SEGMENTS)
    disp: list = field(default_factory=lambda: [0] * DISP_ENTRIES)


def vni_lookup(tables, vni):
    for way in range(VNI_WAYS):
        for entry in unpack_vni_bucket(tables.vni[way][vni_hash(vni, way)]):
            if entry.valid and entry.vni == vni:
                return entry
    for word in tables.stash:
        entry = VniEntry.unpack(word)
        if entry.valid and entry.vni == vni:
            return entry
    return None


@dataclass(frozen=True)
class VtepResult:
    hit: bool
    segment: int
    bank: int
    row: int


def vtep_lookup(top, source_ip):
    key = vtep_key(source_ip)
    row = key.row ^ top.disp[key.sel]
    for entry in unpack_vtep_row(top.vtep[key.bank][row]):
        if entry.valid and entry.tag == key.tag:
            return VtepResult(True, entry.segment, key.bank, row)
    return VtepResult(False, 0, key.bank, row)


def segment_lookup(top, segment):
    return SegmentEntry.unpack(bits(top.segment[segment], 0, 152))


# filter and walk

PASS = "pass"
SPLIT_HORIZON = "split_horizon"
NON_DF = "non_df"
INVALID = "invalid"


def filter_member(member, segment):
    if not member.valid:
        return INVALID
    if bits(segment.local_ports, member.port, 1):
        return SPLIT_HORIZON
    if member.multihomed and not bits(segment.df_ports, member.port, 1):
        return NON_DF
    return PASS


@dataclass
class Walk:
    emitted: list = field(default_factory=list)
    nodes: int = 0
    split_horizon: int = 0
    non_df: int = 0
    bound: bool = False


def walk(flood, head, segment):
    result = Walk()
    node_index = head
    while True:
        node = FloodNode.unpack(flood[node_index])
        result.nodes += 1
        ends_walk = node.last or result.nodes == WALK_BOUND

        verdicts = [filter_member(member, segment) for member in node.members]
        result.split_horizon += verdicts.count(SPLIT_HORIZON)
        result.non_df += verdicts.count(NON_DF)
        passing = [member for member, verdict in zip(node.members, verdicts) if verdict == PASS]
        for position, member in enumerate(passing):
            result.emitted.append((member, ends_walk and position == len(passing) - 1))

        if node.last:
            return result
        if result.nodes == WALK_BOUND:
            result.bound = True
            return result
        node_index = node.next


# slices and engine

@dataclass(frozen=True)
class Copy:
    hdr: int
    descriptor: Descriptor

    @property
    def desc(self):
        return self.descriptor.pack()


@dataclass(frozen=True)
class Outcome:
    parsed: Parsed
    vni_entry: VniEntry = None
    vtep: VtepResult = None
    walk: Walk = None
    copies: tuple = ()


class Slice:
    def __init__(self, top):
        self.top = top
        self.tables = SliceTables()
        self.counters = [0] * COUNTERS

    def count(self, counter, amount=1):
        self.counters[counter] = (self.counters[counter] + amount) & MASK32

    def accept(self, window, meta=0):
        parsed = parse_header(window)
        self.count(COUNT_ACCEPTED)
        if parsed.malformed:
            self.count(COUNT_MALFORMED)
            return Outcome(parsed)

        # the source lookups run on a VNI miss too, so a VTEP miss is still counted
        vni_entry = vni_lookup(self.tables, parsed.vni)
        vtep = vtep_lookup(self.top, parsed.source_ip)
        if not vtep.hit:
            self.count(COUNT_VTEP_MISS)
        if vni_entry is None:
            self.count(COUNT_VNI_MISS)
            return Outcome(parsed, None, vtep)
        if not vni_entry.has_list:
            return Outcome(parsed, vni_entry, vtep)

        segment = segment_lookup(self.top, vtep.segment)
        result = walk(self.tables.flood, vni_entry.head, segment)
        self.count(COUNT_SPLIT_HORIZON, result.split_horizon)
        self.count(COUNT_NON_DF, result.non_df)
        self.count(COUNT_WALK_BOUND, int(result.bound))
        self.count(COUNT_COPIES, len(result.emitted))

        copies = tuple(
            Copy(
                parsed.cp_hdr,
                Descriptor(
                    nexthop=member.nexthop,
                    port=member.port,
                    multihomed=member.multihomed,
                    last=last,
                    vtep_hit=vtep.hit,
                    valid_bytes=parsed.valid_bytes,
                    bd=vni_entry.bd,
                    sh_label=segment.sh_label,
                    meta=bits(meta, 0, 48),
                ),
            )
            for member, last in result.emitted
        )
        return Outcome(parsed, vni_entry, vtep, result, copies)


class Engine:
    def __init__(self, contexts=16):
        self.contexts = contexts
        self.top = TopTables()
        self.slices = [Slice(self.top) for _ in range(SLICES)]

    def accept(self, slice_index, window, meta=0):
        return self.slices[slice_index].accept(window, meta)

    def core_reset(self):
        for unit in self.slices:
            unit.counters = [0] * COUNTERS


# register map

REG_ID = 0x0000
REG_CONTEXTS = 0x0001
REG_DRAINED = 0x0002
REG_MARKER = 0x0003
REG_STAGE = 0x0008
REG_COMMIT = 0x0010
REG_COUNT = 0x0100
REG_DISP = 0x0200
ID_VALUE = 0x4D524501
STAGE_WORDS = 8

TABLE_VNI_BUCKET = 0
TABLE_VNI_STASH = 1
TABLE_FLOOD = 2
TABLE_VTEP = 3
TABLE_SEGMENT = 4
TARGET_ALL = 4
TABLE_WORDS = {TABLE_VNI_BUCKET: 4, TABLE_VNI_STASH: 2, TABLE_FLOOD: 4, TABLE_VTEP: 2, TABLE_SEGMENT: 8}


def count_address(slice_index, counter):
    return REG_COUNT + 16 * slice_index + counter


def commit_word(table, row, target=TARGET_ALL):
    return (row & 0xFFFF) | (table << 16) | (target << 20)


class RegisterMap:
    def __init__(self, engine=None):
        self.engine = engine or Engine()
        self.stage = [0] * STAGE_WORDS

    def read(self, address):
        address &= 0xFFFF
        engine = self.engine
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTEXTS:
            return engine.contexts
        if address == REG_DRAINED:
            return (1 << SLICES) - 1
        if REG_STAGE <= address < REG_STAGE + STAGE_WORDS:
            return self.stage[address - REG_STAGE]
        if REG_COUNT <= address < REG_COUNT + 16 * SLICES and address % 16 < COUNTERS:
            offset = address - REG_COUNT
            return engine.slices[offset // 16].counters[offset % 16]
        if REG_DISP <= address < REG_DISP + DISP_ENTRIES:
            return engine.top.disp[address - REG_DISP]
        return 0

    def write(self, address, data):
        address &= 0xFFFF
        data &= MASK32
        if REG_STAGE <= address < REG_STAGE + STAGE_WORDS:
            self.stage[address - REG_STAGE] = data
        elif address == REG_COMMIT:
            self.commit(bits(data, 16, 4), bits(data, 0, 16), bits(data, 20, 3))
        elif REG_DISP <= address < REG_DISP + DISP_ENTRIES:
            self.engine.top.disp[address - REG_DISP] = data & 0xFF

    def staged_row(self):
        return sum(word << (32 * index) for index, word in enumerate(self.stage))

    def commit(self, table, row, target):
        data = self.staged_row()
        top = self.engine.top
        if target == TARGET_ALL:
            targets = self.engine.slices
        elif target < SLICES:
            targets = [self.engine.slices[target]]
        else:
            targets = []

        # rows wider than the table index keep their low bits, as tbl_addr does
        if table == TABLE_VNI_BUCKET:
            for unit in targets:
                unit.tables.vni[bits(row, 8, 2)][bits(row, 0, 8)] = bits(data, 0, 128)
        elif table == TABLE_VNI_STASH:
            for unit in targets:
                unit.tables.stash[bits(row, 0, 3)] = bits(data, 0, 64)
        elif table == TABLE_FLOOD:
            for unit in targets:
                unit.tables.flood[bits(row, 0, 9)] = bits(data, 0, 128)
        elif table == TABLE_VTEP:
            top.vtep[bits(row, 0, 2)][bits(row, 2, 8)] = bits(data, 0, 64)
        elif table == TABLE_SEGMENT:
            top.segment[bits(row, 0, 8)] = data

    def write_row(self, table, row, value, target=TARGET_ALL):
        for index in range(TABLE_WORDS[table]):
            self.write(REG_STAGE + index, bits(value, 32 * index, 32))
        self.write(REG_COMMIT, commit_word(table, row, target))
