"""Reference model, table builder and committed vectors."""

import filecmp
import os
import random
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import lpm, builder, gen_cases  # noqa: E402
from model.builder import route, address, Route, TableError  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")


def bits(value, width):
    return [(value >> n) & 1 for n in range(width)]


def value_of(bit_list):
    return sum(bit << n for n, bit in enumerate(bit_list))


def shift_left(bit_list, count):
    return ([0] * count + bit_list)[:len(bit_list)]


def shift_right(bit_list, count):
    return bit_list[count:] + [0] * count


def xor(a, b):
    return [p ^ q for p, q in zip(a, b)]


def signature_by_bits(bank, vpc, ipv6, addr):
    """The hash written out bit by bit from the concatenations, independent of lpm."""
    a = bits(addr, 64)
    v = bits(vpc, 24)
    x = a[32:64] if ipv6 else a[48:64] + [0] * 16
    f = xor(xor(v[0:8], v[8:16]), v[16:24])
    if bank == 0:
        h = xor(f, [ipv6] + [0] * 7) + v[0:24]
        m = xor(x, shift_left(x, 8))
        p = xor(m, shift_right(m, 13))
    else:
        h = xor(f, [0] * 7 + [ipv6]) + v[12:24] + v[0:12]
        m = xor(x, shift_right(x, 8))
        p = xor(m, shift_left(m, 11))
    r = xor(p, h)
    return value_of(r[0:8]), value_of(r[8:32])


def random_routes(rng, vpcs, per_family=12):
    routes = {}
    for vpc in vpcs:
        for ipv6 in (False, True):
            width = builder.WIDTH[ipv6]
            root = builder.ROOT_LENGTH[ipv6]
            bases = [rng.getrandbits(width) for _ in range(3)]
            for _ in range(rng.randrange(1, per_family)):
                value = rng.choice(bases) ^ (rng.getrandbits(width) >> rng.randrange(root - 3, width))
                length = rng.choice([rng.randrange(root - 3, root + 1), rng.randrange(root, width + 1), rng.randrange(root, width + 1)])
                prefix = value >> (width - length) << (width - length)
                routes[(vpc, ipv6, prefix, length)] = Route(vpc, ipv6, prefix, length, rng.getrandbits(24))
    return list(routes.values())


def random_keys(rng, routes, vpcs, count):
    keys = []
    for _ in range(count):
        item = rng.choice(routes)
        width = builder.WIDTH[item.ipv6]
        value = item.prefix ^ (rng.getrandbits(width) >> rng.randrange(width + 1))
        vpc = item.vpc if rng.random() < 0.9 else rng.choice(vpcs)
        ipv6 = item.ipv6 if rng.random() < 0.95 else not item.ipv6
        addr = address(ipv6, value & ((1 << builder.WIDTH[ipv6]) - 1))
        if not ipv6:
            addr |= rng.getrandbits(32)
        keys.append((vpc, ipv6, addr))
    return keys


def loaded(tables_flits, levels=lpm.LEVELS):
    hardware = lpm.Cluster(levels)
    for response in hardware.run_flits(tables_flits):
        assert lpm.unpack_header(response[0])["status"] == lpm.STATUS_DONE
    return hardware


class HashTest(unittest.TestCase):

    def test_worked_values(self):
        self.assertEqual(lpm.signature(0, 0, 0, 1), (0x01, 0x000001))
        self.assertEqual(lpm.signature(1, 0, 0, 1), (0x01, 0x000008))
        self.assertEqual(lpm.signature(0, 1, 1, 0), (0x00, 0x000001))
        self.assertEqual(lpm.signature(1, 1, 1, 0), (0x81, 0x001000))

    def test_matches_bit_level_transcription(self):
        rng = random.Random(1)
        for _ in range(3000):
            vpc = rng.getrandbits(24)
            ipv6 = rng.getrandbits(1)
            addr = rng.getrandbits(64)
            x, _ = lpm.split_address(ipv6, addr)
            for bank in (0, 1):
                self.assertEqual(lpm.signature(bank, vpc, ipv6, x), signature_by_bits(bank, vpc, ipv6, addr))

    def test_one_to_one_exhaustive(self):
        # 2^20 leading bits for one IPv6 tenant, all 2^16 for one IPv4 tenant
        for vpc, ipv6, base, count in ((0x5a17c3, 1, 0x20000000, 1 << 20), (0x00a4f1, 0, 0, 1 << 16)):
            for bank, mix in ((0, lpm.mix0), (1, lpm.mix1)):
                salt = lpm.tenant_hash(bank, vpc, ipv6)
                seen = {mix(base | x) ^ salt for x in range(count)}
                self.assertEqual(len(seen), count, "bank %d family %d" % (bank, ipv6))

    def test_inverse_algebra(self):
        rng = random.Random(2)
        samples = [0, 1, lpm.MASK32, 0x80000000] + [rng.getrandbits(32) for _ in range(20000)]
        for value in samples:
            self.assertEqual(lpm.unmix0(lpm.mix0(value)), value)
            self.assertEqual(lpm.mix0(lpm.unmix0(value)), value)
            self.assertEqual(lpm.unmix1(lpm.mix1(value)), value)
            self.assertEqual(lpm.mix1(lpm.unmix1(value)), value)
        for _ in range(2000):
            vpc, ipv6, x, bank = rng.getrandbits(24), rng.getrandbits(1), rng.getrandbits(32), rng.getrandbits(1)
            self.assertEqual(lpm.leading_bits_for(bank, vpc, ipv6, *lpm.signature(bank, vpc, ipv6, x)), x)

    def test_family_changes_index(self):
        rng = random.Random(3)
        for _ in range(1000):
            vpc, x = rng.getrandbits(24), rng.getrandbits(16)
            self.assertEqual(lpm.signature(0, vpc, 0, x)[0] ^ lpm.signature(0, vpc, 1, x)[0], 0x01)
            self.assertEqual(lpm.signature(1, vpc, 0, x)[0] ^ lpm.signature(1, vpc, 1, x)[0], 0x80)


class WordTest(unittest.TestCase):

    def test_field_positions(self):
        self.assertEqual(lpm.pack_node(0x8001, 0, 0, 0, 0), 0x8001)
        self.assertEqual(lpm.pack_node(0, 0x81, 0, 0, 0), 0x81 << 16)
        self.assertEqual(lpm.pack_node(0, 0, 0x100, 0, 0), 1 << 32)
        self.assertEqual(lpm.pack_node(0, 0, 0, 0x80, 0), 1 << 40)
        self.assertEqual(lpm.pack_node(0, 0, 0, 0, 0x80), 1 << 48)
        self.assertEqual(lpm.pack_nexthop(0xabcdef, 0x123456, 1), (1 << 49) | (1 << 48) | (0x123456 << 24) | 0xabcdef)
        self.assertEqual(lpm.pack_bucket([None, (0xabcdef, 0x12)]), (0xffffffff << 96) | (0xffffffff << 64) | (0xabcdef12 << 32) | 0xffffffff)

    def test_round_trip(self):
        rng = random.Random(4)
        for _ in range(500):
            fields = (rng.getrandbits(16), rng.getrandbits(8), rng.getrandbits(9), rng.getrandbits(8), rng.getrandbits(8))
            self.assertEqual(lpm.unpack_node(lpm.pack_node(*fields)), fields)
            entries = [(rng.getrandbits(24), rng.getrandbits(8)) for _ in range(4)]
            self.assertEqual(lpm.unpack_bucket(lpm.pack_bucket(entries)), entries)


class WalkTest(unittest.TestCase):
    # Node 0 has children on both sides (nodes 1 and 2), node 1 has node 3 on side 1.
    # Prefixes end at nodes 0 and 3. External slots 1 and 4 have children.
    WORD = lpm.pack_node(0b1011, 0b1001, 0b10010, 10, 20)

    def test_exit_with_child(self):
        best, child, key, path = lpm.walk_node(self.WORD, 0b10 << 30 | 0x12345)
        self.assertEqual((best, child, path), (20, 10, [0, 2]))
        self.assertEqual(key, (0x12345 << 2) & lpm.MASK32)

    def test_deeper_internal_match(self):
        best, child, key, path = lpm.walk_node(self.WORD, 0b011 << 29 | 0x1)
        self.assertEqual((best, child, path, key), (21, 11, [0, 1, 3], 0x8))

    def test_exit_without_child(self):
        best, child, _, path = lpm.walk_node(self.WORD, 0)
        self.assertEqual((best, child, path), (20, None, [0, 1]))

    def test_pointer_wraps(self):
        best, child, _, _ = lpm.walk_node(lpm.pack_node(0b1011, 0b1001, 0b10011, 0xff, 0xff), 0b011 << 29)
        self.assertEqual((best, child), (0x00, 0x01))


class RootSelectTest(unittest.TestCase):

    def setUp(self):
        self.vpc, self.x = 0x123456, 0x0a14
        self.tile = lpm.Tile()
        for level in range(lpm.LEVELS):
            for pointer in range(8):
                self.tile.banks[2 + level][pointer] = lpm.pack_node(0, 1, 0, 0, pointer)
        for pointer in range(8):
            self.tile.banks[2 + lpm.LEVELS][pointer] = lpm.pack_nexthop(0x100 + pointer, self.vpc, 0)
        self.addr = address(False, self.x << 16)

    def put(self, bank, slot, pointer):
        index, tag = lpm.signature(bank, self.vpc, 0, self.x)
        entries = lpm.unpack_bucket(self.tile.banks[bank][index] or lpm.pack_bucket([]))
        entries[slot] = (tag, pointer)
        self.tile.banks[bank][index] = lpm.pack_bucket(entries)

    def test_bank0_before_bank1(self):
        self.put(1, 0, 1)
        self.put(0, 3, 2)
        self.assertEqual(self.tile.lookup(self.vpc, 0, self.addr), (lpm.HIT, 0x102))

    def test_lower_entry_first(self):
        self.put(1, 2, 3)
        self.put(1, 1, 4)
        self.assertEqual(self.tile.lookup(self.vpc, 0, self.addr), (lpm.HIT, 0x104))

    def test_empty_pointer_never_matches(self):
        self.put(0, 0, lpm.EMPTY_POINTER)
        self.put(1, 0, 5)
        self.assertEqual(self.tile.lookup(self.vpc, 0, self.addr), (lpm.HIT, 0x105))

    def test_next_hop_compare(self):
        self.put(0, 0, 6)
        self.tile.banks[2 + lpm.LEVELS][6] = lpm.pack_nexthop(0x106, self.vpc, 1)
        self.assertEqual(self.tile.lookup(self.vpc, 0, self.addr), (lpm.MISS, 0))
        self.tile.banks[2 + lpm.LEVELS][6] = lpm.pack_nexthop(0x106, self.vpc, 0, valid=0)
        self.assertEqual(self.tile.lookup(self.vpc, 0, self.addr), (lpm.MISS, 0))


class LookupTest(unittest.TestCase):

    def check_against_naive(self, seed, levels=lpm.LEVELS, node_size=builder.NODE_SIZE, sets=6, lookups=700):
        rng = random.Random(seed)
        checked = 0
        for _ in range(sets):
            tables = builder.ClusterTables(levels, node_size)
            vpcs = [rng.getrandbits(24) for _ in range(12)]
            routes = random_routes(rng, vpcs)
            flits = []
            for tile in range(lpm.TILES):
                flits += tables.install(tile, [r for r in routes if lpm.fold(r.vpc) & 7 == tile])
            hardware = loaded(flits, levels)
            for vpc, ipv6, addr in random_keys(rng, routes, vpcs, lookups):
                tile_routes = [r for r in routes if lpm.fold(r.vpc) & 7 == hardware.tile_of(vpc)]
                self.assertEqual(hardware.lookup(vpc, ipv6, addr), builder.naive_lookup(tile_routes, vpc, ipv6, addr),
                                 "VPC %06x ipv6 %d addr %016x" % (vpc, ipv6, addr))
                checked += 1
        return checked

    def test_random_route_sets(self):
        self.assertGreaterEqual(self.check_against_naive(11), 4000)

    def test_levels_six_and_ten(self):
        self.check_against_naive(12, levels=6, sets=2, lookups=400)
        self.check_against_naive(13, levels=10, node_size=4, sets=2, lookups=400)

    def test_large_tenant(self):
        vpc = 0x3c0f11
        tables = builder.ClusterTables()
        hardware = loaded(tables.install(0, [route(vpc, "2001:c00::/22", 0x0000aa)]))
        placement = tables.tiles[0].placement
        self.assertEqual(len(placement), 1024)
        rng = random.Random(14)
        for _ in range(2000):
            addr = (0x20010c00 << 32 | rng.getrandbits(42)) & ((1 << 64) - 1)
            self.assertEqual(hardware.tiles[0].lookup(vpc, 1, addr), (lpm.HIT, 0xaa))
        self.assertEqual(hardware.tiles[0].lookup(vpc, 1, 0x20011000 << 32), (lpm.MISS, 0))
        self.assertEqual(hardware.tiles[0].lookup(vpc, 1, 0x20010bff << 32), (lpm.MISS, 0))

    def test_two_large_tenants_use_both_banks(self):
        tables = builder.ClusterTables()
        routes = [route(0x3c0f11, "2001:c00::/23", 0x0000aa), route(0x3c0f19, "2001:c00::/23", 0x0000bb),
                  route(0x3c0f11, "10.0.0.0/8", 0x0000cc)]
        hardware = loaded(tables.install(0, routes))
        banks = [bank for bank, _, _ in tables.tiles[0].placement.values()]
        self.assertEqual(len(banks), 1280)
        self.assertGreater(banks.count(1), 0)
        rng = random.Random(15)
        for _ in range(1000):
            item = rng.choice(routes)
            value = item.prefix | (rng.getrandbits(builder.WIDTH[item.ipv6] - item.length))
            self.assertEqual(hardware.tiles[0].lookup(item.vpc, item.ipv6, address(item.ipv6, value)), (lpm.HIT, item.nexthop))


class IsolationTest(unittest.TestCase):

    def setUp(self):
        self.owner = 0x47ba40
        self.tile = lpm.fold(self.owner) & 7
        self.root6 = 0x20010db8
        self.root4 = 0x0a14
        self.routes = [
            Route(self.owner, True, self.root6 << 32, 32, 0x000b01),
            Route(self.owner, True, (self.root6 << 32) | (0xabcd << 16), 48, 0x000b02),
            Route(self.owner, False, self.root4 << 16, 16, 0x000b03),
        ]

    def intruder(self, bank, ipv6, leading):
        index, tag = lpm.signature(bank, self.owner, ipv6, leading)
        for delta in range(1, 1 << 16):
            vpc = self.owner ^ delta
            key = lpm.leading_bits_for(bank, vpc, ipv6, index, tag)
            if lpm.fold(vpc) & 7 == self.tile and (ipv6 or key < (1 << 16)):
                return vpc, key
        self.fail("no colliding VPC")

    def build(self, routes, pins=None):
        tables = builder.ClusterTables()
        return tables, loaded(tables.install(self.tile, routes, pins))

    def test_foreign_root_in_bank0_misses(self):
        vpc, leading = self.intruder(0, True, self.root6)
        tables, hardware = self.build(self.routes + [Route(vpc, True, 0x20010db8 << 32, 32, 0x000c01)])
        trace = {}
        addr = (leading << 32) | 0xabcd0000
        self.assertEqual(hardware.lookup(vpc, 1, addr, trace=trace), (lpm.MISS, 0))
        self.assertEqual(trace["root"][0], 0)
        self.assertIsNotNone(trace["best"])
        self.assertEqual(hardware.lookup(vpc, 1, 0x20010db8 << 32), (lpm.HIT, 0x000c01))
        self.assertEqual(hardware.lookup(self.owner, 1, addr & 0xffffffff | self.root6 << 32), (lpm.HIT, 0x000b02))

    def test_foreign_ipv4_root_in_bank0_misses(self):
        vpc, leading = self.intruder(0, False, self.root4)
        _, hardware = self.build(self.routes)
        trace = {}
        self.assertEqual(hardware.lookup(vpc, 0, address(False, leading << 16 | 0x0101), trace=trace), (lpm.MISS, 0))
        self.assertEqual(trace["root"][0], 0)

    def test_foreign_root_in_bank1_misses(self):
        vpc, leading = self.intruder(1, True, self.root6)
        _, hardware = self.build(self.routes, {(self.owner, True, self.root6): 1})
        trace = {}
        self.assertEqual(hardware.lookup(vpc, 1, leading << 32, trace=trace), (lpm.MISS, 0))
        self.assertEqual(trace["root"][0], 1)

    def test_bank0_root_wins_over_foreign_bank1_root(self):
        vpc, leading = self.intruder(1, True, self.root6)
        tables, hardware = self.build(self.routes + [Route(vpc, True, leading << 32, 32, 0x000c03)], {(vpc, True, leading): 1})
        placement = tables.tiles[self.tile].placement
        self.assertEqual(placement[(self.owner, True, self.root6)][0], 0)
        self.assertEqual(placement[(vpc, True, leading)][:2], (1, lpm.signature(1, self.owner, True, self.root6)[0]))
        self.assertEqual(hardware.lookup(self.owner, 1, self.root6 << 32 | 0xabcd0000), (lpm.HIT, 0x000b02))
        self.assertEqual(hardware.lookup(vpc, 1, leading << 32), (lpm.HIT, 0x000c03))

    def test_colliding_installed_roots_go_to_bank1(self):
        vpc, leading = self.intruder(0, True, self.root6)
        tables, hardware = self.build(self.routes + [Route(vpc, True, leading << 32, 32, 0x000c02)])
        placement = tables.tiles[self.tile].placement
        self.assertEqual(placement[(vpc, True, leading)][0], 1)
        self.assertEqual(placement[(self.owner, True, self.root6)][0], 1)
        self.assertEqual(hardware.lookup(vpc, 1, leading << 32 | 0xabcd0000), (lpm.HIT, 0x000c02))
        self.assertEqual(hardware.lookup(self.owner, 1, self.root6 << 32 | 0xabcd0000), (lpm.HIT, 0x000b02))

    def test_ipv4_key_against_ipv6_root(self):
        key4 = 0x0a01
        alias = lpm.unmix0(lpm.mix0(key4) ^ 1)
        routes = self.routes + [Route(self.owner, True, key4 << 32, 32, 0x000b04),
                                Route(self.owner, True, key4 << 48, 32, 0x000b05),
                                Route(self.owner, True, alias << 32, 32, 0x000b06)]
        _, hardware = self.build(routes)
        trace = {}
        self.assertEqual(hardware.lookup(self.owner, 0, address(False, "10.1.2.3"), trace=trace), (lpm.MISS, 0))
        self.assertEqual((trace["root"][0], trace["best"] is not None), (0, True))
        self.assertEqual(hardware.lookup(self.owner, 1, alias << 32), (lpm.HIT, 0x000b06))
        self.assertEqual(hardware.lookup(self.owner, 1, key4 << 48), (lpm.HIT, 0x000b05))

    def test_same_vpc_neighbour_misses(self):
        _, hardware = self.build(self.routes)
        self.assertEqual(hardware.lookup(self.owner, 1, address(True, "2001:db9::1")), (lpm.MISS, 0))
        self.assertEqual(hardware.lookup(self.owner, 1, address(True, "2001:db8::1")), (lpm.HIT, 0x000b01))


class BuilderTest(unittest.TestCase):

    def test_default_route_not_installed(self):
        tables = builder.ClusterTables()
        self.assertEqual(tables.install(3, [route(3, "0.0.0.0/0", 1), route(3, "::/0", 2)]), [])
        self.assertEqual(tables.expected(3, False, address(False, "8.8.8.8")), (lpm.MISS, 0))

    def test_short_prefix_rejected(self):
        with self.assertRaisesRegex(TableError, "needs 4096 roots"):
            builder.TileTable().install([route(1, "0.0.0.0/4", 1)])
        with self.assertRaisesRegex(TableError, "needs 4096 roots"):
            builder.TileTable().install([route(1, "2001::/20", 1)])
        with self.assertRaisesRegex(TableError, "more than 2048 roots"):
            builder.TileTable().install([route(1, "8.0.0.0/5", 1), route(2, "8.0.0.0/6", 1)])

    def test_too_many_levels_rejected(self):
        with self.assertRaisesRegex(TableError, "needs 9 levels"):
            builder.TileTable(levels=8, node_size=4).install([route(1, "2001:db8:1:2::/64", 1)])
        builder.TileTable(levels=8, node_size=4).install([route(1, "2001:db8:1:2::/63", 1)])

    def test_bad_routes_rejected(self):
        with self.assertRaises(TableError):
            route(1, "2001:db8::/80", 1)
        with self.assertRaises(TableError):
            builder.TileTable().install([route(1, "10.1.0.0/16", 1), route(1, "10.1.0.0/16", 2)])
        with self.assertRaises(TableError):
            builder.TileTable().install([Route(1, False, 0x0a010001, 16, 1)])

    def test_level0_capacity(self):
        routes = [Route(1, False, n << 16, 17, n) for n in range(256)]
        with self.assertRaisesRegex(TableError, "level 0 bank is full"):
            builder.TileTable().install(routes)
        builder.TileTable().install(routes[:255])

    def test_writes_children_first(self):
        tables = builder.TileTable()
        writes = tables.install([route(1, "10.1.0.0/16", 1), route(1, "10.1.2.0/24", 2), route(1, "2001:db8:1:2::/64", 3)])
        banks = [bank for bank, _, _ in writes]
        order = [2 + lpm.LEVELS] + list(range(1 + lpm.LEVELS, 1, -1)) + [0, 1]
        self.assertEqual(banks, sorted(banks, key=order.index))


class RingTest(unittest.TestCase):

    def test_packet_layout(self):
        flits = lpm.write_packet(5, 0, 0x12, (0x44444444 << 96) | (0x33333333 << 64) | (0x22222222 << 32) | 0x11111111, 0x9a)
        self.assertEqual(flits, [(1, 0, 0x1500129a), (0, 0, 0x11111111), (0, 0, 0x22222222), (0, 0, 0x33333333), (0, 1, 0x44444444)])
        self.assertEqual([lpm.flit_word(f) for f in lpm.write_packet(8, 0, 0x92, 6, 1)], [0x218009201, 0x100000006])
        self.assertEqual(lpm.read_packet(7, 10, 3, 2), [(1, 1, 0x27a00302)])

    def test_responses(self):
        hardware = lpm.Cluster()
        self.assertEqual(hardware.run_flits(lpm.write_packet(3, 4, 7, 0x123456789a, 1)), [[0x93400701]])
        self.assertEqual(hardware.run_flits(lpm.read_packet(3, 4, 7, 2)), [[0xa3400702, 0x3456789a, 0x12]])
        self.assertEqual(hardware.run_flits(lpm.write_packet(8, 0, 0x92, 6, 3)), [[0x98009203]])
        self.assertEqual(hardware.tile_of(0x000092), 6)

    def test_bad_commands(self):
        hardware = lpm.Cluster()
        bad = [
            lpm.frame([lpm.header(1, 9, 0, 0, 1), 0]),
            lpm.frame([lpm.header(1, 0, 3 + lpm.LEVELS, 0, 2), 0, 0]),
            lpm.frame([lpm.header(1, 0, 0, 0, 3), 0, 0]),
            lpm.frame([lpm.header(1, 0, 5, 0, 4), 0, 0, 0]),
            lpm.frame([lpm.header(2, 0, 5, 0, 5), 0]),
            lpm.frame([lpm.header(1, 8, 0, 1, 6), 1, 2]),
        ]
        for packet in bad:
            response = hardware.run_flits(packet)[0]
            self.assertEqual(lpm.unpack_header(response[0])["status"], lpm.STATUS_BAD)
            self.assertEqual(len(response), 1)
        self.assertTrue(all(word is None for tile in hardware.tiles for bank in tile.banks for word in bank))
        self.assertEqual(hardware.shard_map[1], 1)

    def test_framing(self):
        flits = [(0, 0, 0x12345678), (0, 1, 0x1)] + lpm.write_packet(0, 2, 1, 0xabc, 7)
        flits = flits[:2] + lpm.write_packet(0, 2, 2, 0xdef, 8)[:2] + flits[2:]
        hardware = lpm.Cluster()
        hardware.run_flits(flits)
        self.assertEqual((hardware.tiles[0].banks[2][1], hardware.tiles[0].banks[2][2]), (0xabc, None))


class UpdateTest(unittest.TestCase):

    def test_every_intermediate_state(self):
        rng = random.Random(21)
        tile = 0
        vpcs = []
        while len(vpcs) < 6:
            vpc = rng.getrandbits(24)
            if lpm.fold(vpc) & 7 == tile:
                vpcs.append(vpc)
        for round_number in range(4):
            base = random_routes(rng, vpcs, 8)
            tables = builder.ClusterTables()
            hardware = loaded(tables.install(tile, base))
            changed = [Route(r.vpc, r.ipv6, r.prefix, r.length, r.nexthop ^ 0x5a5a) if rng.random() < 0.3 else r for r in base]
            added = random_routes(rng, vpcs, 4)
            known = {(r.vpc, r.ipv6, r.prefix, r.length) for r in changed}
            new = changed + [r for r in added if (r.vpc, r.ipv6, r.prefix, r.length) not in known]
            keys = random_keys(rng, new, vpcs, 300)
            before = [builder.naive_lookup(base, *key) for key in keys]
            after = [builder.naive_lookup(new, *key) for key in keys]
            live_before = [set(s) for s in tables.tiles[tile].live]
            packets = lpm.split_packets(tables.install(tile, new))
            for packet in packets:
                fields = lpm.unpack_header(packet[0])
                if fields["bank"] >= 2:
                    self.assertNotIn(fields["index"], live_before[fields["bank"]])
                hardware.command(packet)
                for key, old, fresh in zip(keys, before, after):
                    self.assertIn(hardware.lookup(*key), (old, fresh))
            self.assertEqual([hardware.lookup(*key) for key in keys], after)


class VectorTest(unittest.TestCase):

    @staticmethod
    def read_hex(path):
        with open(path) as handle:
            words = [line.split("//")[0].strip() for line in handle]
        words = [int(word, 16) for word in words if word]
        assert words[0] == len(words) - 1, path
        return words[1:]

    def test_regenerates_byte_for_byte(self):
        with tempfile.TemporaryDirectory() as scratch:
            gen_cases.generate(scratch)
            names = sorted(os.listdir(scratch))
            self.assertEqual(names, sorted(os.listdir(CASES)))
            for folder, _, files in os.walk(scratch):
                for name in files:
                    path = os.path.join(folder, name)
                    committed = os.path.join(CASES, os.path.relpath(path, scratch))
                    self.assertTrue(filecmp.cmp(path, committed, shallow=False), committed)

    def test_committed_results_replay(self):
        for case in sorted(os.listdir(CASES)):
            folder = os.path.join(CASES, case)
            if not os.path.isdir(folder):
                continue
            hardware = lpm.Cluster()
            steps = [("ring.hex", "lookups.hex"), ("update.hex", "lookups_after.hex"), ("shard.hex", "lookups_after.hex")]
            replayed = 0
            for ring_file, lookup_file in steps:
                if not os.path.exists(os.path.join(folder, ring_file)):
                    continue
                flits = [lpm.word_flit(word) for word in self.read_hex(os.path.join(folder, ring_file))]
                for response in hardware.run_flits(flits):
                    self.assertEqual(lpm.unpack_header(response[0])["status"], lpm.STATUS_DONE)
                for word in self.read_hex(os.path.join(folder, lookup_file)):
                    vpc, addr, ipv6 = word >> 104, (word >> 40) & ((1 << 64) - 1), (word >> 24) & 1
                    expected = ((word >> 32) & 3, word & 0xffffff)
                    self.assertEqual(hardware.lookup(vpc, ipv6, addr), expected, "%s %032x" % (case, word))
                    replayed += 1
            self.assertGreater(replayed, 0, case)

    def test_command_budgets(self):
        limits = {"prefixes": 400, "isolation": 80, "workload": 400, "random": 560}
        for case, limit in limits.items():
            flits = [lpm.word_flit(word) for word in self.read_hex(os.path.join(CASES, case, "ring.hex"))]
            self.assertLessEqual(len(lpm.split_packets(flits)), limit, case)
        self.assertGreaterEqual(len(self.read_hex(os.path.join(CASES, "workload", "lookups.hex"))), 2000)


def trie_depths(shape):
    """Depth of every trie node of a shape bitmap, by node number."""
    depths = [0]
    for slot in range(16):
        if (shape >> slot) & 1:
            depths.append(depths[slot // 2] + 1)
    return depths


def node_word_errors(word, level, levels):
    """Rule 4 and the last-level rule for one node word."""
    shape, internal, external, _, _ = lpm.unpack_node(word)
    size = 1 + lpm.popcount(shape)
    errors = []
    if word >> 49:
        errors.append("bits 63:49 set")
    if size > 8:
        errors.append("more than eight trie nodes")
    for slot in range(16):
        if (shape >> slot) & 1:
            child = builder.popcount_below(shape, slot) + 1
            if slot // 2 >= size or child <= slot // 2:
                errors.append("slot %d breaks the numbering" % slot)
    if internal >> size:
        errors.append("internal bit beyond the trie")
    if external >> (size + 1):
        errors.append("external bit beyond the external slots")
    if level == levels - 1 and external:
        errors.append("child in the last level")
    return errors


class RandomCaseTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.case = gen_cases.case_random(lpm.LEVELS)

    def words(self):
        for tile_number, tile in enumerate(self.case.hardware.tiles):
            for level in range(lpm.LEVELS):
                for index, word in enumerate(tile.banks[2 + level]):
                    if word is not None:
                        yield tile_number, level, index, word

    def test_checker_flags_bad_words(self):
        self.assertEqual(node_word_errors(lpm.pack_node(0x012B, 0x2D, 0x044, 0x20, 0x40), 0, 8), [])
        self.assertTrue(node_word_errors(lpm.pack_node(0x0010, 0, 0, 0, 0), 0, 8))
        self.assertTrue(node_word_errors(lpm.pack_node(0, 0, 1, 0, 0), 7, 8))

    def test_words_well_formed(self):
        for tile, level, index, word in self.words():
            self.assertEqual(node_word_errors(word, level, lpm.LEVELS), [], (tile, level, index))
        for tile in self.case.hardware.tiles:
            for bank in (0, 1):
                for word in tile.banks[bank]:
                    if word is not None:
                        for tag, pointer in lpm.unpack_bucket(word):
                            self.assertTrue(pointer == lpm.EMPTY_POINTER or tile.banks[2][pointer] is not None)

    def test_full_size_nodes_at_every_level(self):
        for tile in range(lpm.TILES):
            for level in range(lpm.LEVELS):
                sizes = [1 + lpm.popcount(word & 0xFFFF) for t, k, _, word in self.words() if t == tile and k == level]
                self.assertIn(8, sizes, (tile, level))

    def walks(self):
        """(tile, level, word, key, path) for every node word that a lookup of the case walks."""
        for vpc, ipv6, addr, status, nexthop in self.case.files["lookups.hex"][1]:
            trace = {}
            self.case.hardware.lookup(vpc, ipv6, addr, trace=trace)
            if trace["root"] is None:
                continue
            tile = self.case.hardware.tile_of(vpc)
            key = lpm.split_address(ipv6, addr)[1]
            pointer = trace["root"][3]
            for level in range(trace["levels_read"]):
                word = self.case.hardware.tiles[tile].banks[2 + level][pointer]
                _, child, next_key, path = lpm.walk_node(word, key)
                yield tile, level, word, key, path
                key = next_key
                pointer = child

    def test_probe_walks(self):
        last_depth = set()
        chain_sibling = set()
        odd_before_seven = set()
        eight_bit_exits = set()
        for tile, level, word, key, path in self.walks():
            shape, _, external, _, _ = lpm.unpack_node(word)
            depth = trie_depths(shape)
            exit_slot = 2 * path[-1] + ((key >> (31 - depth[path[-1]])) & 1)
            rank = exit_slot - builder.popcount_below(shape, exit_slot)
            has_child = (external >> rank) & 1 if rank < 9 else 0
            if len(depth) == 8 and path[-1] != 7 and has_child:
                last_depth.add((tile, depth[7]))
            if len(depth) == 8 and depth[7] == 7 and path[-1] == 6:
                chain_sibling.add((tile, level))
            if rank == 7 and has_child and lpm.popcount((external >> 4) & 7) % 2:
                odd_before_seven.add((tile, level))
            if level == lpm.LEVELS - 3 and rank >= 7 and has_child and depth[path[-1]] == 7:
                eight_bit_exits.add(tile)
        tiles = range(gen_cases.PROBE_TILES)
        self.assertTrue({(tile, d) for tile in tiles for d in range(3, 8)} <= last_depth)
        self.assertTrue({(tile, level) for tile in tiles for level in range(4, lpm.LEVELS)} <= chain_sibling)
        self.assertTrue({(tile, level) for tile in tiles for level in range(lpm.LEVELS - 1)} <= odd_before_seven)
        self.assertTrue(set(tiles) <= eight_bit_exits)

    def test_walks_reach_every_level_of_every_tile(self):
        reached = {}
        for vpc, ipv6, addr, status, nexthop in self.case.files["lookups.hex"][1]:
            trace = {}
            self.case.hardware.lookup(vpc, ipv6, addr, trace=trace)
            tile = trace["tile"]
            reached[tile] = max(reached.get(tile, 0), trace["levels_read"])
        self.assertEqual(reached, {tile: lpm.LEVELS for tile in range(lpm.TILES)})


if __name__ == "__main__":
    unittest.main()
