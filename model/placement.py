import argparse
import random
from collections import Counter, defaultdict
from dataclasses import dataclass, field
from itertools import combinations

from .mre_model import (
    DISP_ENTRIES,
    STASH_ENTRIES,
    VNI_BUCKETS,
    VNI_WAYS,
    VTEP_BANKS,
    VTEP_ROWS,
    VniEntry,
    VtepEntry,
    pack_vni_bucket,
    pack_vtep_row,
    vni_buckets,
    vtep_hash,
    vtep_key,
)

# a limit of every place makes the search exhaustive, so an insert that still fails has no
# placement in any arrangement of the entries already in the table
SEARCH_LIMIT = VNI_WAYS * VNI_BUCKETS * 2
ROW_ENTRIES = 2


# vni table

class VniTable:
    def __init__(self, stash_entries=STASH_ENTRIES, search_limit=SEARCH_LIMIT):
        self.slots = [[[None] * 2 for _ in range(VNI_BUCKETS)] for _ in range(VNI_WAYS)]
        self.stash = []
        self.unplaced = []
        self.stash_entries = stash_entries
        self.search_limit = search_limit
        self.relocations = 0
        self.buckets = {}

    def buckets_of(self, vni):
        if vni not in self.buckets:
            self.buckets[vni] = vni_buckets(vni)
        return self.buckets[vni]

    def free_slot(self, way, bucket):
        for slot in range(2):
            if self.slots[way][bucket][slot] is None:
                return way, bucket, slot
        return None

    def insert(self, vni):
        for way, bucket in enumerate(self.buckets_of(vni)):
            place = self.free_slot(way, bucket)
            if place:
                self.put(place, vni)
                return "table"

        path = self.search(vni)
        if path:
            self.move_along(path, vni)
            return "table"
        if len(self.stash) < self.stash_entries:
            self.stash.append(vni)
            return "stash"
        self.unplaced.append(vni)
        return None

    def put(self, place, vni):
        way, bucket, slot = place
        self.slots[way][bucket][slot] = vni

    def occupant(self, place):
        way, bucket, slot = place
        return self.slots[way][bucket][slot]

    def search(self, vni):
        # breadth-first over occupied slots, so the first free slot found is at the shortest path
        places = []
        parents = []
        seen = set()
        for way, bucket in enumerate(self.buckets_of(vni)):
            for slot in range(2):
                places.append((way, bucket, slot))
                parents.append(None)
                seen.add((way, bucket, slot))

        index = 0
        while index < len(places):
            way, _, _ = places[index]
            resident = self.occupant(places[index])
            for other_way, other_bucket in enumerate(self.buckets_of(resident)):
                if other_way == way:
                    continue
                free = self.free_slot(other_way, other_bucket)
                if free:
                    path = [free]
                    step = index
                    while step is not None:
                        path.append(places[step])
                        step = parents[step]
                    return path
                for slot in range(2):
                    place = (other_way, other_bucket, slot)
                    if place not in seen and len(places) < self.search_limit:
                        seen.add(place)
                        places.append(place)
                        parents.append(index)
            index += 1
        return None

    def move_along(self, path, vni):
        # fill the free end first and move backwards, so that every entry is held in at
        # least one place while the rows are rewritten one at a time
        for target, source in zip(path, path[1:]):
            self.put(target, self.occupant(source))
            self.relocations += 1
        self.put(path[-1], vni)

    @property
    def cuckoo_misses(self):
        return len(self.stash) + len(self.unplaced)

    def bucket_rows(self, entries):
        rows = [[0] * VNI_BUCKETS for _ in range(VNI_WAYS)]
        for way in range(VNI_WAYS):
            for bucket in range(VNI_BUCKETS):
                pair = [entries[vni] if vni is not None else VniEntry() for vni in self.slots[way][bucket]]
                rows[way][bucket] = pack_vni_bucket(*pair)
        return rows

    def stash_words(self, entries):
        words = [entries[vni].pack() for vni in self.stash]
        return words + [0] * (self.stash_entries - len(words))


def place_vnis(vnis, stash_entries=STASH_ENTRIES, search_limit=SEARCH_LIMIT):
    table = VniTable(stash_entries, search_limit)
    for vni in vnis:
        table.insert(vni)
    return table


# vtep table

@dataclass
class VtepPlacement:
    disp: list = field(default_factory=lambda: [0] * DISP_ENTRIES)
    rows: list = field(default_factory=lambda: [[[] for _ in range(VTEP_ROWS)] for _ in range(VTEP_BANKS)])
    unplaced: list = field(default_factory=list)

    def table_rows(self, segments):
        packed = [[0] * VTEP_ROWS for _ in range(VTEP_BANKS)]
        for bank in range(VTEP_BANKS):
            for row in range(VTEP_ROWS):
                pair = [VtepEntry(True, vtep_key(ip).tag, segments[ip]) for ip in self.rows[bank][row]]
                pair += [VtepEntry()] * (ROW_ENTRIES - len(pair))
                packed[bank][row] = pack_vtep_row(*pair)
        return packed


def place_tunnels(source_ips):
    placement = VtepPlacement()
    groups = defaultdict(list)
    for ip in source_ips:
        groups[vtep_key(ip).sel].append(ip)

    # largest groups first, ties by sel so the result depends on the tunnel set alone
    for sel in sorted(groups, key=lambda group: (-len(groups[group]), group)):
        members = groups[sel]
        keys = [vtep_key(ip) for ip in members]
        chosen = None
        best = (-1, 0)
        for disp in range(VTEP_ROWS):
            demand = Counter((key.bank, key.row ^ disp) for key in keys)
            fitted = sum(min(count, ROW_ENTRIES - len(placement.rows[bank][row]))
                         for (bank, row), count in demand.items())
            if fitted == len(keys):
                chosen = disp
                break
            if fitted > best[0]:
                best = (fitted, disp)

        # keep the displacement that takes most of the group when none takes all of it
        if chosen is None:
            chosen = best[1]
        placement.disp[sel] = chosen
        for ip, key in zip(members, keys):
            slots = placement.rows[key.bank][key.row ^ chosen]
            if len(slots) < ROW_ENTRIES:
                slots.append(ip)
            else:
                placement.unplaced.append(ip)
    return placement


def move_allowed(placement, keys, old, new):
    # each new place needs room while the group's old entries still stand
    claimed = Counter()
    for key in keys:
        place = (key.bank, key.row ^ new)
        claimed[place] += 1
        if len(placement.rows[key.bank][key.row ^ new]) + claimed[place] > ROW_ENTRIES:
            return False

    # Two tunnels with one bank and tag must not trade rows. During the move each would find the
    # other's entry under a tag that matches, and entry 0 would win.
    for first, second in combinations(keys, 2):
        if first.bank == second.bank and first.tag == second.tag and first.row ^ second.row == old ^ new:
            return False
    return True


def insert_tunnel(placement, members, ip):
    key = vtep_key(ip)
    old = placement.disp[key.sel]
    slots = placement.rows[key.bank][key.row ^ old]
    if len(slots) < ROW_ENTRIES:
        slots.append(ip)
        members[key.sel].append(ip)
        return True

    group = members[key.sel]
    keys = [vtep_key(member) for member in group] + [key]
    for new in range(VTEP_ROWS):
        if new != old and move_allowed(placement, keys, old, new):
            for member, member_key in zip(group, keys):
                placement.rows[member_key.bank][member_key.row ^ new].append(member)
            placement.rows[key.bank][key.row ^ new].append(ip)
            for member, member_key in zip(group, keys):
                placement.rows[member_key.bank][member_key.row ^ old].remove(member)
            placement.disp[key.sel] = new
            group.append(ip)
            return True
    placement.unplaced.append(ip)
    return False


def insert_tunnels(source_ips):
    # one at a time, in the given order, by the insert procedure with group moves
    placement = VtepPlacement()
    members = defaultdict(list)
    for ip in source_ips:
        insert_tunnel(placement, members, ip)
    return placement


def direct_mapped_fit(source_ips, entries_per_row=1):
    demand = Counter(vtep_hash(ip) & 0x3FF for ip in source_ips)
    return sum(min(count, entries_per_row) for count in demand.values())


# random sets

def random_tunnels(count, seed):
    return random.Random(f"tunnels {seed}").sample(range(1 << 32), count)


def random_vnis(count, seed):
    return random.Random(f"vnis {seed}").sample(range(1 << 24), count)


@dataclass(frozen=True)
class Figures:
    seed: int
    tunnels_unplaced: int
    tunnels_unplaced_inserted: int
    direct_mapped: int
    two_entry_rows: int
    vnis_relocated: int
    vnis_stashed: int
    vnis_unplaced: int
    cuckoo_misses: int


def figures(seed, tunnels, vnis, search_limit=SEARCH_LIMIT):
    source_ips = random_tunnels(tunnels, seed)
    placement = place_tunnels(source_ips)
    table = place_vnis(random_vnis(vnis, seed), search_limit=search_limit)
    return Figures(
        seed,
        len(placement.unplaced),
        len(insert_tunnels(source_ips).unplaced),
        direct_mapped_fit(source_ips, 1),
        direct_mapped_fit(source_ips, 2),
        table.relocations,
        len(table.stash),
        len(table.unplaced),
        table.cuckoo_misses,
    )


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.placement")
    parser.add_argument("--tunnels", type=int, default=1024)
    parser.add_argument("--vnis", type=int, default=2048)
    parser.add_argument("--seeds", type=int, default=20)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--search-limit", type=int, default=SEARCH_LIMIT)
    options = parser.parse_args(argv)

    seeds = range(options.first_seed, options.first_seed + options.seeds)
    results = [figures(seed, options.tunnels, options.vnis, options.search_limit) for seed in seeds]

    print(f"{options.tunnels} tunnels in {VTEP_BANKS * VTEP_ROWS * ROW_ENTRIES} VTEP places, "
          f"{options.vnis} VNIs in {VNI_WAYS * VNI_BUCKETS * 2} VNI places and {STASH_ENTRIES} stash entries, "
          f"search limit {options.search_limit}")
    header = ("seed", "vtep_unplaced", "direct_1", "direct_2", "vni_moves", "vni_stash", "vni_unplaced")
    print(" ".join(f"{name:>12}" for name in header))
    for result in results:
        row = (result.seed, result.tunnels_unplaced, result.direct_mapped, result.two_entry_rows,
               result.vnis_relocated, result.vnis_stashed, result.vnis_unplaced)
        print(" ".join(f"{value:>12}" for value in row))

    direct = [result.direct_mapped for result in results]
    two_entry = [result.two_entry_rows for result in results]
    print(f"tunnels unplaced with displacement: worst {max(r.tunnels_unplaced for r in results)}")
    inserted = [result.tunnels_unplaced_inserted for result in results]
    print(f"tunnels unplaced when inserted one at a time with group moves: {min(inserted)} to {max(inserted)}, "
          f"mean {sum(inserted) / len(inserted):.2f}")
    print(f"tunnels placed direct-mapped, one entry a row: {min(direct)} to {max(direct)}, "
          f"mean {sum(direct) / len(direct):.1f}")
    print(f"tunnels placed with two entries a row and no displacement: {min(two_entry)} to {max(two_entry)}, "
          f"mean {sum(two_entry) / len(two_entry):.1f}")
    print(f"VNIs unplaced with the stash: worst {max(r.vnis_unplaced for r in results)}")
    print(f"VNIs needing the stash (no place after relocation): worst {max(r.cuckoo_misses for r in results)}, "
          f"mean {sum(r.cuckoo_misses for r in results) / len(results):.2f}")


if __name__ == "__main__":
    main()
