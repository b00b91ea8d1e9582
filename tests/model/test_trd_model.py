"""Unit checks of the reference model against record lists worked out by hand."""

import glob
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import trd_model  # noqa: E402

ORDINARY = 0x00000000
NOP5 = (5 << 13) | (10 << 1)


def branch(address, target, creg=0):
    return (creg << 29) | ((((target - (address & ~31)) // 4) & 0x3FFFFF) << 7) | (8 << 1)


def nop(count):
    return (count << 13) | (10 << 1)


def short(reason, offset, length):
    return (reason << 27) | ((offset & 0x7FFF) << 12) | (length - 1)


def long_pair(start, reason, length):
    return [(1 << 30) | (start >> 2), (2 << 30) | (reason << 27) | (length - 1)]


def repeat(count):
    return (3 << 30) | count


ERROR_MARK = (3 << 30) | (1 << 27)


def sync(address):
    return [1 << 28, address]


def location(count):
    return [(5 << 28) | count]


def atoms(*bits):
    return [(2 << 28) | (len(bits) << 23) | sum(b << i for i, b in enumerate(bits))]


class Memory:
    """A sparse image written instruction by instruction, ordinary single-instruction packets elsewhere."""

    def __init__(self, base, size):
        self.base = base
        self.words = [ORDINARY] * (size // 4)

    def put(self, address, *words):
        for index, word in enumerate(words):
            self.words[(address - self.base) // 4 + index] = word
        return self

    def image(self):
        return trd_model.Image(self.base, self.words)


def run(memory, trace):
    model, words = trd_model.derive(memory.image(), trace)
    return words


class ExecutionOrder(unittest.TestCase):

    def test_interface_loop_example(self):
        # a branch reaches a one-instruction SPLOOP packet at 0x0FFC with a body of two packets
        memory = Memory(0x0F00, 0x200)
        memory.put(0x0F00, branch(0x0F00, 0x0FFC), NOP5)
        memory.put(0x0FFC, 11 << 1)
        memory.put(0x1000, 1, 1, 1, 0, 1, 1, 1, 0)
        # eight body packets, then 0x1020 and 0x1024 before the location
        trace = sync(0x0F00) + [(4 << 28) | (2 << 24) | (4 << 12), 0x0FFC] + location(11) + sync(0x0F00)
        words = run(memory, trace)
        expected = long_pair(0x0F00, 0, 2) + [
            short(2, (0x0FFC - 0x0F08) // 4, 9),
            short(2, -8, 8),
            repeat(1),
            short(4, -8, 10),
        ]
        self.assertEqual(words, expected)

    def test_delay_slots_and_nop_cut(self):
        # B at 0x1000, a NOP 9 in its delay slots ends where the branch takes effect
        memory = Memory(0x1000, 0x100)
        memory.put(0x1000, branch(0x1000, 0x1040), ORDINARY, nop(9))
        memory.put(0x1040, ORDINARY, branch(0x1044, 0x1000), NOP5)
        trace = sync(0x1000) + location(9) + sync(0x1000)
        words = run(memory, trace)
        expected = long_pair(0x1000, 0, 3) + [short(0, 13, 3), short(4, -19, 2)]
        self.assertEqual(words, expected)

    def test_branches_in_delay_slots_take_effect_in_issue_order(self):
        memory = Memory(0x2000, 0x100)
        memory.put(0x2000, branch(0x2000, 0x2080), branch(0x2004, 0x20C0), NOP5)
        memory.put(0x2080, ORDINARY, ORDINARY)
        memory.put(0x20C0, ORDINARY, ORDINARY, ORDINARY)
        trace = sync(0x2000) + location(8) + sync(0x2000)
        words = run(memory, trace)
        # 0x2080 runs for one cycle only, then the second branch takes effect
        expected = long_pair(0x2000, 0, 3) + [short(0, (0x2080 - 0x200C) // 4, 1), short(4, 15, 3)]
        self.assertEqual(words, expected)

    def test_predicated_branch_takes_atoms(self):
        memory = Memory(0x3000, 0x100)
        memory.put(0x3000, ORDINARY, branch(0x3004, 0x3000, creg=1), NOP5, ORDINARY)
        trace = sync(0x3000) + atoms(1, 1, 0) + location(2) + sync(0x3000)
        words = run(memory, trace)
        expected = long_pair(0x3000, 0, 3) + [repeat(1), short(4, -3, 3)]
        self.assertEqual(words, expected)

    def test_unexpected_packet_writes_error_and_waits_for_sync(self):
        memory = Memory(0x4000, 0x100)
        memory.put(0x4000, ORDINARY, ORDINARY, branch(0x4008, 0x4040, creg=2), NOP5)
        memory.put(0x4040, ORDINARY, ORDINARY)
        trace = sync(0x4000) + [(3 << 28), 0x4040] + atoms(1) + sync(0x4040) + location(2) + sync(0x4000)
        words = run(memory, trace)
        expected = long_pair(0x4000, 5, 2) + [ERROR_MARK] + long_pair(0x4040, 4, 1)
        self.assertEqual(words, expected)

    def test_exception_after_location(self):
        memory = Memory(0x5000, 0x200)
        memory.put(0x5100, ORDINARY, (9 << 1), NOP5)
        trace = sync(0x5000) + location(4) + [6 << 28, 0x5100, 3 << 28, 0x5008] + location(3) + sync(0x5000)
        words = run(memory, trace)
        expected = long_pair(0x5000, 3, 3) + [short(1, (0x5100 - 0x500C) // 4, 3),
                                              short(4, (0x5008 - 0x510C) // 4, 1)]
        self.assertEqual(words, expected)

    def test_location_naming_a_branch_target_drops_the_branch(self):
        # the branch would take effect at 0x6040, the packet that the location names
        memory = Memory(0x6000, 0x100)
        memory.put(0x6000, branch(0x6000, 0x6040), NOP5)
        trace = sync(0x6000) + location(3) + [6 << 28, 0x6080] + location(2) + sync(0x6000)
        words = run(memory, trace)
        expected = long_pair(0x6000, 3, 2) + [short(4, (0x6080 - 0x6008) // 4, 1)]
        self.assertEqual(words, expected)

    def test_fused_branch_dropped_at_its_target(self):
        # a predicated branch with a NOP 6 in its own packet, and a sync at its target
        memory = Memory(0x6000, 0x100)
        memory.put(0x6000, branch(0x6000, 0x6040, creg=3) | 1, nop(6))
        trace = sync(0x6000) + atoms(1) + location(1) + sync(0x6080) + location(2) + sync(0x6000)
        words = run(memory, trace)
        self.assertEqual(words, long_pair(0x6000, 4, 2) + long_pair(0x6080, 4, 1))

    def test_exception_at_the_first_packet_writes_no_range(self):
        # a location of 1 right behind an exception names the vector's first packet
        memory = Memory(0x6000, 0x300)
        trace = sync(0x6000) + location(3) + [6 << 28, 0x6100] + location(1) + [6 << 28, 0x6280]
        trace += location(2) + sync(0x6000)
        model, words = trd_model.derive(memory.image(), trace)
        expected = long_pair(0x6000, 3, 2) + [short(4, (0x6280 - 0x6008) // 4, 1)]
        self.assertEqual(words, expected)
        self.assertNotIn(0x61, model.lines | model.extra_lines)

    def test_empty_loop_range_is_not_defined(self):
        # a location that names the first packet of the second iteration, then an exception
        memory = Memory(0x6000, 0x100)
        memory.put(0x6000, 11 << 1)
        trace = sync(0x6000) + [(4 << 28) | (1 << 24) | (3 << 12), 0x6000] + location(2) + [6 << 28, 0x6080]
        with self.assertRaises(trd_model.UndefinedOutcome):
            run(memory, trace)


class UnexpectedPackets(unittest.TestCase):

    def program(self):
        # two predicated branches with three plain packets between them
        memory = Memory(0x7000, 0x100)
        memory.put(0x7004, branch(0x7004, 0x7080, creg=1))
        memory.put(0x7014, branch(0x7014, 0x7080, creg=2))
        return memory

    def test_unusable_packet_is_found_after_the_last_use(self):
        # the atom count of 0 is found at 0x7008, not at the branch at 0x7014 that wants an atom
        trace = sync(0x7000) + atoms(0) + [2 << 28] + sync(0x7000) + location(2) + sync(0x7000)
        words = run(self.program(), trace)
        expected = long_pair(0x7000, 5, 2) + [ERROR_MARK] + long_pair(0x7000, 4, 1)
        self.assertEqual(words, expected)

    def test_unusable_packet_at_the_first_packet_writes_only_the_mark(self):
        trace = sync(0x7000) + [7 << 28] + sync(0x7008) + location(2) + sync(0x7000)
        words = run(self.program(), trace)
        self.assertEqual(words, [ERROR_MARK] + long_pair(0x7008, 4, 1))

    def test_unexpected_sync_starts_the_tracking_again(self):
        trace = sync(0x7000) + atoms(0) + sync(0x7040) + location(2) + sync(0x7000)
        words = run(self.program(), trace)
        expected = long_pair(0x7000, 5, 2) + [ERROR_MARK] + long_pair(0x7040, 4, 1)
        self.assertEqual(words, expected)


def indirect_branch(creg=0):
    return (creg << 29) | (9 << 1)


def wide(count):
    """count ordinary instructions of one execute packet, the last ending it."""
    return [1] * (count - 1) + [ORDINARY]


def exception(vector):
    return [6 << 28, vector]


def indirect_target(address):
    return [3 << 28, address]


def costs(memory, trace):
    model, _ = trd_model.derive(memory.image(), trace)
    return dict(zip(trd_model.COST_NAMES, model.costs))


class DecodeCosts(unittest.TestCase):
    """Rows of the specification's table of decode costs, each with a case that the row leaves out."""

    def location_behind_atom(self, count):
        memory = Memory(0x1000, 0x200)
        memory.put(0x1004, branch(0x1004, 0x1080, creg=1))
        trace = sync(0x1000) + atoms(0) + location(count) + exception(0x1100) + location(2) + sync(0x1000)
        return memory, trace

    def test_location_of_1_behind_atoms(self):
        memory, trace = self.location_behind_atom(1)
        model, _ = trd_model.derive(memory.image(), trace)
        self.assertEqual(model.costs[trd_model.COST_LOCATION_BEHIND_USE], 1)
        # the exception's record carries the cycle: packets 0x1000 and 0x1004, one replacement
        notes = [note for note in model.formatter.notes if note.get("reason") == 3]
        self.assertEqual(notes[0]["table_cycles"] - notes[0]["eps"], 1)

    def test_location_of_2_behind_atoms_costs_nothing(self):
        memory, trace = self.location_behind_atom(2)
        self.assertEqual(sum(costs(memory, trace).values()), 0)

    def loop_then_vector(self, vector_word):
        # the packet after the exception is an atoms packet, never a location
        memory = Memory(0x2000, 0x200)
        memory.put(0x2000, 11 << 1)
        memory.put(0x2100, vector_word, branch(0x2104, 0x2180, creg=1))
        trace = sync(0x2000) + [(4 << 28) | (2 << 24) | (3 << 12), 0x2000] + location(1) + exception(0x2100)
        trace += atoms(0) if vector_word == ORDINARY else atoms(0, 0)
        return memory, trace + location(2) + sync(0x2000)

    def test_location_of_1_behind_loop_with_atom_at_vector(self):
        memory, trace = self.loop_then_vector(branch(0x2100, 0x2180, creg=1))
        self.assertEqual(costs(memory, trace)["location behind a use"], 1)

    def test_location_of_1_behind_loop_with_plain_vector_costs_nothing(self):
        memory, trace = self.loop_then_vector(ORDINARY)
        self.assertEqual(sum(costs(memory, trace).values()), 0)

    def test_location_of_1_behind_loop_with_a_location_after_the_exception(self):
        memory = Memory(0x2000, 0x200)
        memory.put(0x2000, 11 << 1)
        trace = (sync(0x2000) + [(4 << 28) | (2 << 24) | (3 << 12), 0x2000] + location(1) + exception(0x2100)
                 + location(3) + sync(0x2000))
        self.assertEqual(costs(memory, trace)["location behind a use"], 1)

    def pair_then_location(self, count, own_nop):
        # a predicated indirect branch takes its atom and its target in one cycle
        memory = Memory(0x3000, 0x200)
        if own_nop:
            memory.put(0x3004, indirect_branch(creg=1) | 1, nop(5))
        else:
            memory.put(0x3004, indirect_branch(creg=1))
        trace = (sync(0x3000) + atoms(1) + indirect_target(0x3100) + location(count) + exception(0x3180)
                 + location(2) + sync(0x3000))
        return memory, trace

    def test_location_of_2_behind_a_pair(self):
        self.assertEqual(costs(*self.pair_then_location(2, False))["location behind a pair"], 2)

    def test_location_of_3_behind_a_pair_that_it_drops(self):
        self.assertEqual(costs(*self.pair_then_location(3, False))["location behind a pair"], 2)

    def test_location_of_3_behind_a_pair_at_its_switch_is_not_counted(self):
        # the branch alone in flight takes effect after the next packet; the buffer decides
        self.assertEqual(sum(costs(*self.pair_then_location(3, True)).values()), 0)

    def chain(self, second_target):
        # two branches take effect one cycle apart; the second target's read may run off its line
        memory = Memory(0x4000, 0x100)
        memory.put(0x4000, branch(0x4000, 0x4080), branch(0x4004, second_target))
        trace = sync(0x4000) + location(10) + sync(0x4000)
        return memory, trace

    def test_chain_read_ahead_into_a_line_never_held(self):
        self.assertEqual(costs(*self.chain(0x40F0))["chain read ahead"], 1)

    def test_chain_read_ahead_inside_its_line_costs_nothing(self):
        self.assertEqual(sum(costs(*self.chain(0x40E0)).values()), 0)

    def second_branch(self, after_branch, middle=ORDINARY):
        # predicated 0x5004 not taken, then the direct branch at 0x500C in the same read
        memory = Memory(0x5000, 0x200)
        memory.put(0x5004, branch(0x5004, 0x5180, creg=1), middle, branch(0x500C, 0x5080), after_branch)
        trace = sync(0x5000) + atoms(0) + location(9) + sync(0x5000)
        return memory, trace

    def test_second_branch_without_a_long_nop(self):
        self.assertEqual(costs(*self.second_branch(ORDINARY))["second branch"], 2)

    def test_third_branch_of_a_read(self):
        memory, trace = self.second_branch(nop(5), branch(0x5008, 0x5100, creg=2))
        trace = sync(0x5000) + atoms(0, 0) + location(9) + sync(0x5000)
        self.assertEqual(costs(memory, trace)["second branch"], 2)

    def test_second_branch_with_a_long_nop_costs_nothing(self):
        self.assertEqual(sum(costs(*self.second_branch(nop(5))).values()), 0)

    def beyond_window(self, branch_slot):
        # a full-width packet from slot 4 of the read, then the atom's branch at branch_slot
        memory = Memory(0x6000, 0x200)
        memory.put(0x6010, *wide(8))
        memory.put(0x6030, *([1] * branch_slot), branch(0x6030 + 4 * branch_slot, 0x6180, creg=1))
        trace = sync(0x6000) + atoms(0) + location(2) + exception(0x6100) + location(2) + sync(0x6000)
        return memory, trace

    def test_branch_beyond_the_window_and_its_first_slot(self):
        self.assertEqual(costs(*self.beyond_window(5))["beyond the window"], 1)

    def test_branch_in_the_first_slot_behind_the_window_costs_nothing(self):
        self.assertEqual(sum(costs(*self.beyond_window(4)).values()), 0)


class CaseFiles(unittest.TestCase):

    def test_committed_cases_match_the_model(self):
        folders = sorted(os.path.dirname(p) for p in glob.glob(os.path.join(ROOT, "tests/cases/*/params.hex")))
        self.assertTrue(folders, "no cases found")
        result = subprocess.run([sys.executable, os.path.join(ROOT, "model/trd_model.py"), "--check"] + folders,
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_check_fails_on_a_wrong_expected_list(self):
        source = os.path.join(ROOT, "tests/cases/small")
        with tempfile.TemporaryDirectory() as folder:
            for name in ("params.hex", "image.hex", "trace.hex"):
                with open(os.path.join(source, name)) as src, open(os.path.join(folder, name), "w") as dst:
                    dst.write(src.read())
            command = [sys.executable, os.path.join(ROOT, "model/trd_model.py")]
            subprocess.run(command + [folder], check=True, capture_output=True)
            self.assertEqual(subprocess.run(command + ["--check", folder], capture_output=True).returncode, 0)
            path = os.path.join(folder, "expected.hex")
            words = trd_model.read_hex(path)
            words[len(words) // 2] ^= 1
            trd_model.write_hex(path, words, "a deliberately altered list")
            self.assertEqual(subprocess.run(command + ["--check", folder], capture_output=True).returncode, 1)


if __name__ == "__main__":
    unittest.main()
