#!/usr/bin/env python3
"""Builds the testbench cases: program images, the trace the DSP emits for them, and the expected records."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))
import trd_model  # noqa: E402

COMMAND = "python3 tests/cases/generate.py"
NONE = 0xFFFFFFFF

BRANCH, INDIRECT, LOOP, EXCEPTION, SYNC, ERROR = range(6)

FLAG_RATE = 1
FLAG_LATENCY = 2
FLAG_ERRORS = 4
FLAG_NO_FOLDS = 8
FLAG_RECOVERY = 16


class Rejected(Exception):
    """This seed gives a program that breaks a coding rule; try the next one."""


# instruction words

def plain(rng, p):
    op = rng.choice([0, 1, 2, 3, 4, 5, 6, 7, 12, 13, 14, 15])
    return (rng.getrandbits(27) << 5) | (op << 1) | p


def direct(rng, p, address, target, creg):
    displacement = (target - (address & ~31)) // 4
    if not -(1 << 21) <= displacement < (1 << 21) or target & 3:
        raise ValueError(f"branch at 0x{address:x} cannot reach 0x{target:x}")
    return (creg << 29) | ((displacement & 0x3FFFFF) << 7) | (rng.getrandbits(2) << 5) | (8 << 1) | p


def indirect(rng, p, creg):
    return (creg << 29) | (rng.getrandbits(24) << 5) | (9 << 1) | p


def nop(rng, p, count):
    return (rng.getrandbits(15) << 17) | (count << 13) | (rng.getrandbits(8) << 5) | (10 << 1) | p


def sploop(rng, p):
    return (rng.getrandbits(27) << 5) | (11 << 1) | p


class Program:
    """Places execute packets in memory and resolves branch labels."""

    def __init__(self, base, rng):
        self.base = base
        self.rng = rng
        self.cursor = base
        self.slots = {}
        self.labels = {}
        self.packets = []

    def org(self, address):
        self.cursor = address

    def label(self, name):
        self.labels[name] = self.cursor
        return self.cursor

    def address(self, target):
        return self.labels[target] if isinstance(target, str) else target

    def ep(self, *instructions, name=None):
        """One execute packet of the given instructions: ('x',) ('b', target[, creg]) ('ib'[, creg]) ('nop', n) ('sp',)."""
        if name:
            self.label(name)
        start = self.cursor
        for index, instruction in enumerate(instructions):
            if index < len(instructions) - 1:
                p = 1
            else:
                p = self.rng.getrandbits(1) if len(instructions) == 8 else 0
            where = self.cursor
            if where in self.slots:
                raise ValueError(f"two instructions at 0x{where:x}")
            self.slots[where] = (instruction, p)
            self.cursor += 4
        self.packets.append(start)
        return start

    def put(self, address, words):
        """Instruction words as they stand, one after another from address."""
        for offset, word in enumerate(words):
            where = address + 4 * offset
            if where in self.slots:
                raise ValueError(f"two instructions at 0x{where:x}")
            self.slots[where] = (("w", word), word & 1)

    def plain_eps(self, count, widest=4, nops=0.0):
        for _ in range(count):
            if self.rng.random() < nops:
                self.ep(*[("x",)] * self.rng.randint(0, 2), ("nop", self.rng.randint(0, 4)))
            else:
                self.ep(*[("x",)] * self.rng.randint(1, widest))

    def words(self):
        end = max(self.slots) + 4
        image = []
        for where in range(self.base, end, 4):
            if where not in self.slots:
                image.append(plain(self.rng, 0))
                continue
            instruction, p = self.slots[where]
            kind = instruction[0]
            if kind == "x":
                image.append(plain(self.rng, p))
            elif kind == "b":
                creg = instruction[2] if len(instruction) > 2 else 0
                image.append(direct(self.rng, p, where, self.address(instruction[1]), creg))
            elif kind == "ib":
                image.append(indirect(self.rng, p, instruction[1] if len(instruction) > 1 else 0))
            elif kind == "nop":
                image.append(nop(self.rng, p, instruction[1]))
            elif kind == "sp":
                image.append(sploop(self.rng, p))
            elif kind == "w":
                image.append(instruction[1])
            else:
                raise ValueError(kind)
        return image


# the DSP: runs the program and emits its trace

class Decoded:
    def __init__(self, memory, base, address):
        words = []
        while True:
            index = (address - base) // 4 + len(words)
            if index < 0 or index >= len(memory):
                raise Rejected(f"execution left the image at 0x{address + 4 * len(words):x}")
            words.append(memory[index])
            if len(words) == 8 or (words[-1] & 1) == 0:
                break
        self.address = address
        self.last = address + 4 * (len(words) - 1)
        self.following = address + 4 * len(words)
        self.cycles = 1
        self.branch = None
        self.sploop = False
        nop_seen = False
        for slot, word in enumerate(words):
            op = (word >> 1) & 15
            if op in (8, 9) and self.branch is None:
                conditional = (word >> 29) != 0
                if op == 8:
                    displacement = (word >> 7) & 0x3FFFFF
                    if displacement & (1 << 21):
                        displacement -= 1 << 22
                    here = (address + 4 * slot) & ~31
                    self.branch = ("direct", conditional, here + 4 * displacement)
                else:
                    self.branch = ("indirect", conditional, None)
            if op == 10 and not nop_seen:
                nop_seen = True
                self.cycles = max(1, (word >> 13) & 15)
            if op == 11:
                self.sploop = True


class Dsp:
    """Cycle by cycle execution with five delay slots, driven by an oracle for every data-dependent outcome."""

    def __init__(self, memory, base, oracle, rng, idle_rate=0.03):
        self.memory = memory
        self.base = base
        self.oracle = oracle
        self.rng = rng
        self.idle_rate = idle_rate
        self.trace = []
        self.atoms = []
        self.ranges = []
        self.tracked = []
        self.tracked_lines = set()
        self.isolated = []
        self.executed = 0
        self.errors = 0

    # trace output
    def _idles(self):
        while self.rng.random() < self.idle_rate:
            self.trace.append(self.rng.getrandbits(28))

    def flush_atoms(self):
        if self.atoms:
            self._idles()
            bits = sum(bit << index for index, bit in enumerate(self.atoms))
            self.trace.append((2 << 28) | (len(self.atoms) << 23) | bits)
            self.atoms = []

    def emit(self, *words):
        self.flush_atoms()
        self._idles()
        self.trace.extend(word & 0xFFFFFFFF for word in words)

    def add_atom(self, bit):
        self.atoms.append(1 if bit else 0)
        if len(self.atoms) == 23:
            self.flush_atoms()

    # true ranges
    def close(self, reason):
        if self.tracking:
            if self.range_last is None:
                raise Rejected("a range would end empty")
            self.ranges.append((self.range_start, self.range_last, reason))
            self.range_last = None

    def restart(self, address):
        self.pc = address
        self.range_start = address
        self.range_last = None
        self.in_flight = []
        self.loop = None
        self.since_use = 0

    def error(self):
        if self.range_last is not None:
            self.close(ERROR)
        self.ranges.append(None)
        self.tracking = False
        self.errors += 1

    def run(self, start, limit=200000):
        self.trace += [1 << 28, start]
        self.tracking = True
        self.restart(start)
        self.done = False
        cycle = 0
        next_start = 0
        while not self.done:
            if self.in_flight and self.in_flight[0][0] == cycle:
                _, target, reason = self.in_flight.pop(0)
                self.close(reason)
                self.pc = target
                self.range_start = target
                next_start = cycle
            if cycle == next_start:
                while True:
                    cycles = self.step(cycle)
                    if cycles is not None or self.done:
                        break
                if self.done:
                    break
                next_start = cycle + cycles
            cycle += 1
            if cycle > limit:
                raise Rejected("run too long")
        self.flush_atoms()
        return self.trace

    def step(self, cycle):
        """Starts an execute packet at this cycle; None when the oracle redirected first."""
        action = self.oracle.before(self)
        if action is not None:
            kind = action[0]
            named = self.since_use + 1
            if kind == "exception":
                self.emit(5 << 28 | named)
                self.emit(6 << 28, action[1])
                self.close(EXCEPTION)
                self.restart(action[1])
                return None
            if kind in ("sync", "stop"):
                self.emit(5 << 28 | named)
                self.emit(1 << 28, action[1])
                self.close(SYNC)
                self.tracking = True
                self.restart(action[1])
                if kind == "stop":
                    self.done = True
                return None
            if kind == "bad_location":
                self.emit(5 << 28 | named)
                self.emit(action[1])
                self.error()

        # packet that no event can use, found here
        if self.tracking and self.since_use == 0:
            words = self.oracle.unusable(self)
            if words:
                self.emit(*words)
                self.error()
                if words[0] >> 28 == 1:
                    if self.in_flight or self.loop is not None or words[1] != self.pc:
                        raise Rejected(f"unexpected sync away from a quiet packet at 0x{self.pc:x}")
                    self.tracking = True
                    self.restart(self.pc)

        packet = Decoded(self.memory, self.base, self.pc)
        self.executed += 1
        used = False
        if packet.branch is not None:
            if self.loop is not None:
                raise Rejected(f"branch in a loop body at 0x{packet.address:x}")
            kind, conditional, target = packet.branch
            taken = True
            if conditional:
                self.inject("atom", packet)
                taken = self.oracle.atom(self, packet)
                if packet.address in self.oracle.isolate:
                    self.flush_atoms()
                    self.add_atom(taken)
                    self.flush_atoms()
                    self.isolated.append(len(self.trace) - 1)
                else:
                    self.add_atom(taken)
                used = True
            if taken and kind == "indirect":
                self.inject("indirect", packet)
                target = self.oracle.indirect(self, packet)
                self.flush_atoms()
                self.trace.extend([0] * self.oracle.idles.get(packet.address, 0))
                self.emit(3 << 28, target)
                if packet.address in self.oracle.late_targets:
                    self.isolated.append(len(self.trace) - 2)
                used = True
            if taken:
                self.in_flight.append((cycle + 6, target, BRANCH if kind == "direct" else INDIRECT))
        loop_now = None
        if packet.sploop:
            if self.in_flight:
                raise Rejected(f"branch in flight at the SPLOOP packet 0x{packet.address:x}")
            self.inject("loop", packet)
            body, iterations, early = self.oracle.loop(self, packet)
            self.emit((4 << 28) | (body << 24) | (iterations << 12) | early, packet.address)
            runs = early if 0 < early < iterations else iterations
            loop_now = [packet.following, body, runs, 1, 0]
            used = True

        if self.tracking:
            self.range_last = packet.last
            self.tracked.append(packet.address)
            self.tracked_lines.update(range(packet.address >> 8, (packet.last >> 8) + 1))
        self.since_use = 0 if used else self.since_use + 1
        self.pc = packet.following
        if self.loop is not None:
            self.loop[4] += 1
            if self.loop[4] == self.loop[1]:
                self.loop[4] = 0
                self.loop[3] += 1
                if self.loop[3] <= self.loop[2]:
                    self.close(LOOP)
                    self.pc = self.loop[0]
                    self.range_start = self.pc
                else:
                    self.loop = None
        if loop_now is not None:
            self.loop = loop_now
        return packet.cycles

    def inject(self, event, packet):
        """Puts a packet of the wrong kind in front of the one this event needs, if the oracle asks."""
        if not self.tracking:
            return
        words = self.oracle.unexpected(self, event, packet)
        if words:
            self.emit(*words)
            self.error()


class Oracle:
    """Decides what the program does; the default answers suit the random programs."""

    def __init__(self, rng):
        self.rng = rng
        self.isolate = set()
        self.late_targets = set()
        self.idles = {}

    def before(self, dsp):
        return None

    def atom(self, dsp, packet):
        return self.rng.random() < 0.5

    def indirect(self, dsp, packet):
        raise NotImplementedError

    def loop(self, dsp, packet):
        raise NotImplementedError

    def unexpected(self, dsp, event, packet):
        return None

    def unusable(self, dsp):
        return None


# case output

def write_case(name, program, trace, dsp, flags=0, boundary=None, passes=0, pause=None, note=""):
    """Runs the model, cross-checks it with the DSP's own path and writes the case folder."""
    image_words = program.words() if isinstance(program, Program) else program[1]
    base = program.base if isinstance(program, Program) else program[0]
    image = trd_model.Image(base, image_words)
    model, words = trd_model.derive(image, trace)
    if model.formatter.fold_warnings:
        raise Rejected("a long range repeats more than twice")

    # cross-check with the DSP
    seen = trd_model.decode_records(words)
    truth = [(r if r is None else (r[0], r[1], r[2])) for r in dsp.ranges]
    if seen != truth:
        for index, (a, b) in enumerate(zip(seen, truth)):
            if a != b:
                raise AssertionError(f"{name}: range {index}: model {a} against DSP {b}")
        raise AssertionError(f"{name}: model gives {len(seen)} ranges, DSP {len(truth)}")
    if not flags & FLAG_ERRORS:
        if model.total_packets != len(dsp.tracked):
            raise AssertionError(f"{name}: model tracks {model.total_packets} packets, DSP {len(dsp.tracked)}")
        if model.lines != dsp.tracked_lines:
            raise AssertionError(f"{name}: executed lines differ")
    if model.errors != dsp.errors:
        raise AssertionError(f"{name}: model finds {model.errors} errors, DSP injected {dsp.errors}")
    if flags & FLAG_NO_FOLDS and any(w >> 27 == 0x18 for w in words):
        raise Rejected("repeat mark in a case that must have none")

    # rate window from the pass ends
    window = (NONE, NONE)
    if boundary is not None:
        last, reason = boundary
        ends = [position for position, item in enumerate(model.formatter.notes)
                if item["head"] and "start" in item and item["reason"] == reason
                and (last is None or item["last"] == last)]
        if len(ends) != passes:
            raise AssertionError(f"{name}: found {len(ends)} pass ends, wanted {passes}")
        window = (ends[0], ends[-1])

    files, counts = trd_model.outputs(model, words)
    folder = os.path.join(HERE, name)
    os.makedirs(folder, exist_ok=True)
    pause_index, pause_cycles = pause if pause else (NONE, 0)
    params = [base, len(image_words), len(trace), len(words), counts["executed"], counts["allowed"],
              len(model.restarts), window[0], window[1], flags, counts["packets"], counts["errors"],
              pause_index, pause_cycles]
    command = f"{COMMAND} {name}"
    trd_model.write_hex(os.path.join(folder, "params.hex"), params, command)
    trd_model.write_hex(os.path.join(folder, "image.hex"), image_words, command)
    trd_model.write_hex(os.path.join(folder, "trace.hex"), trace, command)
    for file_name, content in files.items():
        trd_model.write_hex(os.path.join(folder, file_name), content,
                            f"python3 model/trd_model.py tests/cases/{name}")
    print(f"{name}: {len(trace)} trace words, {len(words)} record words, {counts['packets']} packets, "
          f"{counts['executed']} lines, {counts['errors']} errors {note}")


# scripted cases

class Script(Oracle):
    """Outcomes listed by address: atoms, indirect targets, loops, and exceptions by address and visit."""

    def __init__(self, rng, program, passes, stop_at, entry):
        super().__init__(rng)
        self.program = program
        self.passes = passes
        self.stop_at = stop_at
        self.entry = entry
        self.atoms = {}
        self.targets = {}
        self.loops = {}
        self.exceptions = {}
        self.visits = {}
        self.returns = []
        self.pass_count = 0
        self.counts = {}
        self.later = []
        self.injections = {}
        self.recover = set()
        self.syncs = {}
        self.wrong = {}
        self.event_counts = {}

    def _at(self, target):
        return self.program.address(target)

    def set_atoms(self, where, outcomes):
        self.later.append(lambda: self.atoms.__setitem__(self._at(where), list(outcomes)))

    def set_target(self, where, targets):
        self.later.append(lambda: self.targets.__setitem__(self._at(where), [self._at(t) for t in targets]))

    def set_exception(self, where, visit, vector, back):
        self.later.append(lambda: self.exceptions.__setitem__((self._at(where), visit), (self._at(vector), back)))

    def set_sync(self, where, visit, address):
        self.later.append(lambda: self.syncs.__setitem__((self._at(where), visit), self._at(address)))

    def set_wrong(self, where, event, use, words):
        """A packet of the wrong kind in front of the one that the given use of an event needs."""
        self.later.append(lambda: self.wrong.__setitem__((self._at(where), event, use), list(words)))

    def resolve(self):
        """Labels may be placed after the outcome that names them."""
        for action in self.later:
            action()

    def before(self, dsp):
        pc = dsp.pc
        if not dsp.tracking:
            return ("sync", pc) if pc in self.recover else None
        visit = self.visits.get(pc, 0) + 1
        self.visits[pc] = visit
        if pc == self.entry:
            self.pass_count += 1
            self.visits = {pc: visit}
            self.counts = {}
            self.event_counts = {}
        if pc == self.stop_at and self.pass_count > self.passes:
            return ("stop", self.entry)
        key = (pc, visit)
        if key in self.exceptions:
            vector, back = self.exceptions[key]
            self.returns.append(pc if back is None else self._at(back))
            return ("exception", vector)
        if key in self.syncs:
            return ("sync", self.syncs[key])
        return None

    def _next(self, table, address, default):
        values = table.get(address)
        if not values:
            return default
        count = self.counts.get((id(table), address), 0)
        self.counts[(id(table), address)] = count + 1
        return values[count % len(values)]

    def atom(self, dsp, packet):
        return bool(self._next(self.atoms, packet.address, 1))

    def indirect(self, dsp, packet):
        target = self._next(self.targets, packet.address, None)
        if target is None:
            return self.returns.pop()
        return target

    def loop(self, dsp, packet):
        return self.loops[packet.address]

    def unexpected(self, dsp, event, packet):
        key = (packet.address, event)
        use = self.event_counts.get(key, 0) + 1
        self.event_counts[key] = use
        return self.wrong.get((packet.address, event, use))

    def unusable(self, dsp):
        return self.injections.pop(dsp.pc, None)


def harness(program, rng, scenario, passes, oracle_class=None):
    """Entry, a jump into the scenario, and an epilogue that branches back to the entry."""
    program.org(program.base)
    entry = program.ep(("x",), ("x",), name="entry")
    second = program.ep(("x",))
    program.ep(("x",), ("b", "scenario"))
    program.plain_eps(5, widest=3)
    program.org(program.base + 0x80)
    program.label("epilogue")
    program.plain_eps(4, widest=2)
    program.ep(("b", "entry"))
    pass_end = program.ep(("nop", 5))
    oracle = (oracle_class or Script)(rng, program, passes, second, entry)
    scenario(program, oracle)
    oracle.resolve()
    return oracle, pass_end


def run_script(name, seed, scenario, base, passes=3, flags=FLAG_RATE, pause_cycles=0, pause_pass=-1, note="",
               oracle_class=None):
    rng = random.Random(seed)
    program = Program(base, rng)
    oracle, pass_end = harness(program, rng, scenario, passes, oracle_class)
    image = program.words()
    dsp = Dsp(image, base, oracle, rng, idle_rate=0.02)
    trace = dsp.run(program.labels["entry"])
    pause = (dsp.isolated[pause_pass], pause_cycles) if pause_cycles else None
    write_case(name, (base, image), trace, dsp, flags=flags,
               boundary=(pass_end, BRANCH) if flags & (FLAG_RATE | FLAG_LATENCY) else None,
               passes=passes, pause=pause, note=note)


def place(program, name, address):
    if program.labels[name] != address:
        raise AssertionError(f"{name} placed at 0x{program.labels[name]:x}, wanted 0x{address:x}")


def scenario_r1(program, oracle):
    # line 0x12 is resident after the first visit; the second runs off its end into line 0x13
    program.org(0x1200)
    program.label("scenario")
    program.ep(("x",), ("x",), name="resident")
    program.ep(("x",))
    program.ep(("b", "away", 1), name="leave")
    while program.cursor < 0x12FC:
        program.ep(("x",))
    program.ep(("b", "long_run"))
    program.plain_eps(5, widest=1)
    program.org(0x1600)
    program.ep(("x",), name="away")
    program.ep(("b", "resident"))
    program.ep(("nop", 5))
    oracle.set_atoms("leave", [1, 0])

    # a long run of one-instruction packets over several missing lines
    program.org(0x1710)
    program.label("long_run")
    for _ in range(300):
        program.ep(("x",))
    program.ep(("b", "epilogue"))
    program.ep(("nop", 5))


def scenario_r2(program, oracle):
    # a taken return in the last fetch packet of a line whose successor is never cached
    program.org(0x20C0)
    program.label("scenario")
    program.plain_eps(3, widest=3)
    while program.cursor < 0x20F8:
        program.ep(("x",))
    program.ep(("ib",), name="return_one")
    program.ep(("nop", 5))
    place(program, "return_one", 0x20F8)
    oracle.set_target("return_one", ["part_two"])

    # return and a NOP that runs past the effect, in one packet ending the line
    program.org(0x2280)
    program.label("part_two")
    program.plain_eps(4, widest=4)
    while program.cursor < 0x22F0:
        program.ep(("x",))
    program.ep(("x",), ("ib",), ("x",), ("nop", 7), name="return_two")
    place(program, "return_two", 0x22F0)
    oracle.set_target("return_two", ["part_three"])

    # taken predicated branch in the last packet
    program.org(0x2480)
    program.label("part_three")
    program.plain_eps(3, widest=3)
    while program.cursor < 0x24F8:
        program.ep(("x",))
    program.ep(("b", "epilogue", 3), name="last_branch")
    program.ep(("nop", 5))
    place(program, "last_branch", 0x24F8)
    oracle.set_atoms("last_branch", [1])


def scenario_r3(program, oracle):
    program.org(0x2600)
    program.label("scenario")
    program.plain_eps(3)

    # predicated branch, then a return one cycle later
    program.ep(("x",), ("b", "short_target", 2), name="pred_a")
    program.ep(("ib",), name="ret_a")
    program.ep(("nop", 4))
    oracle.set_atoms("pred_a", [1])
    oracle.set_target("ret_a", ["cond_return"])
    program.org(0x26A4)
    program.ep(("x",), ("x",), name="short_target")
    program.ep(("x",))

    # conditional returns, one taken and one not
    program.org(0x2740)
    program.label("cond_return")
    program.plain_eps(2)
    program.ep(("ib", 5), name="cond_taken")
    program.ep(("nop", 5))
    oracle.set_atoms("cond_taken", [1])
    oracle.set_target("cond_taken", ["cond_fall"])
    program.org(0x27A0)
    program.ep(("x",), ("x",), name="cond_fall")
    program.ep(("x",), ("ib", 6), name="cond_not_taken")
    program.plain_eps(2)
    oracle.set_atoms("cond_not_taken", [0])

    # exception right behind the atoms packet of a predicated branch
    program.ep(("b", "far_target", 1), name="pred_b")
    program.ep(("x",))
    program.ep(("x",), ("x",), name="faulting")
    program.ep(("nop", 3))
    oracle.set_atoms("pred_b", [0])
    oracle.set_exception("faulting", 1, "handler", "after_handler")
    program.ep(("x",), ("x",), name="after_handler")
    program.plain_eps(3)
    program.ep(("b", "epilogue"))
    program.ep(("nop", 5))
    program.org(0x2900)
    program.ep(("x",), name="far_target")
    program.org(0x2A00)
    program.label("handler")
    program.plain_eps(3)
    program.ep(("ib",))
    program.ep(("nop", 5))


def scenario_r4(program, oracle):
    # B X; NOP 5 chains across fetch packets and lines
    program.org(0x3110)
    program.label("scenario")
    program.ep(("x",))
    targets = [0x3204, 0x3308, 0x31F8, 0x34FC, 0x3420, 0x3544, 0x32C4, 0x3160]
    names = [f"nop_chain_{i}" for i in range(len(targets))] + ["jump_chain_0"]
    program.ep(("b", names[0]))
    program.ep(("nop", 5))
    for index, address in enumerate(targets):
        program.org(address)
        program.label(names[index])
        program.ep(("b", names[index + 1]))
        program.ep(("nop", 5))

    # jump to jump with the delay slots filled by other packets
    jumps = [0x3600, 0x3674, 0x36E8, 0x3750, 0x37C0]
    names = [f"jump_chain_{i}" for i in range(len(jumps))] + ["fused_chain_0"]
    for index, address in enumerate(jumps):
        program.org(address)
        program.label(names[index])
        program.ep(("x",), ("b", names[index + 1]))
        program.plain_eps(5, widest=2)

    # branch and NOP 6 in one packet
    fused = [0x3840, 0x38CC, 0x3918, 0x39F4]
    names = [f"fused_chain_{i}" for i in range(len(fused))] + ["epilogue"]
    for index, address in enumerate(fused):
        program.org(address)
        program.label(names[index])
        program.ep(("x",), ("b", names[index + 1]), ("nop", 6))


def scenario_r5(program, oracle):
    # eight-wide packets entered at each slot offset, a branch every six packets
    program.org(0x4100)
    program.label("scenario")
    program.ep(("x",))
    program.ep(("b", "wide_0"))
    program.ep(("nop", 5))
    starts = [0x4200, 0x4304, 0x4408, 0x454C, 0x4690, 0x4774, 0x4858, 0x495C]
    for k, start in enumerate(starts):
        program.org(start)
        program.label(f"wide_{k}")
        following = f"wide_{k + 1}" if k < 7 else "epilogue"
        program.ep(*([("x",)] * 3 + [("b", following)] + [("x",)] * 4))
        for _ in range(5):
            program.ep(*[("x",)] * 8)


def scenario_s1(program, oracle):
    # exception 60 packets into 100 packets of straight-line code after a taken branch
    program.org(0x5100)
    program.label("scenario")
    program.ep(("x",))
    program.ep(("b", "straight", 4), name="taken")
    program.ep(("nop", 5))
    oracle.set_atoms("taken", [1])
    program.org(0x5224)
    program.label("straight")
    for index in range(100):
        widths = 1 + (index * 7) % 4
        program.ep(*[("x",)] * widths, name=f"line_{index}")
    program.ep(("b", "epilogue"))
    program.ep(("nop", 5))
    oracle.set_exception("line_54", 1, "handler", None)
    program.org(0x5800)
    program.label("handler")
    program.plain_eps(4, widest=3)
    program.ep(("ib",))
    program.ep(("nop", 5))


def scenario_s2(program, oracle):
    # predicated branch and NOP 5 end line L, target is the last eight instructions of line M
    program.org(0x60C0)
    program.label("scenario")
    program.plain_eps(4, widest=3)
    while program.cursor < 0x60F8:
        program.ep(("x",))
    program.ep(("b", "line_m_end", 2), name="late_branch")
    program.ep(("nop", 5))
    oracle.set_atoms("late_branch", [1])
    oracle.isolate.add(program.labels["late_branch"])
    program.org(0x64E0)
    program.ep(("b", "epilogue"), ("x",), ("x",), name="line_m_end")
    program.ep(("nop", 5))
    program.ep(("x",), ("x",), ("x",), ("x",))


def scenario_s3(program, oracle):
    # full-width packets, each with a predicated branch that is not taken
    program.org(0x7100)
    program.label("scenario")
    program.ep(("x",))
    program.ep(("b", "wide_start"))
    program.ep(("nop", 5))
    far = [0x7F00, 0x7A40, 0x0800, 0x7C84, 0x7004, 0x7E3C]
    program.org(0x720C)
    program.label("wide_start")
    for index in range(30):
        slot = index % 8
        instructions = [("x",)] * 8
        instructions[slot] = ("b", far[index % len(far)], 1 + index % 7)
        where = program.ep(*instructions)
        oracle.atoms[where] = [0]
    program.ep(("b", "epilogue"))
    program.ep(("nop", 5))
    for address in far:
        if address not in program.slots and address >= program.base:
            program.org(address)
            program.ep(("x",))


def scenario_s4(program, oracle):
    # six predicated branches to one packet that branches to itself, so six are in flight
    program.org(0x8100)
    program.label("scenario")
    program.ep(("x",))
    for _ in range(6):
        where = program.ep(("b", "self_loop", 3), ("x",))
        oracle.atoms[where] = [1]
    program.org(0x8188)
    program.ep(("x",), ("b", "self_loop", 3), name="self_loop")
    oracle.set_atoms("self_loop", [1] * 30 + [0] * 6)

    # an exception a few packets after the loop is left, then a return
    program.plain_eps(2)
    program.ep(("x",), ("x",), name="after_loop")
    program.plain_eps(3)
    oracle.set_exception("after_loop", 1, "handler", None)
    program.ep(("ib",), name="return")
    program.ep(("nop", 5))
    oracle.set_target("return", ["epilogue"])
    program.org(0x8300)
    program.label("handler")
    program.plain_eps(2)
    program.ep(("ib",))
    program.ep(("nop", 5))


def scenario_s6(program, oracle):
    # read spanning lines where only the first hits; the program returns inside the first
    program.org(0x90C0)
    program.label("scenario")
    program.plain_eps(3)
    program.ep(("b", "edge"))
    program.ep(("nop", 5))
    program.org(0x91F0)
    program.ep(("ib",), name="edge")
    program.ep(("nop", 5))
    oracle.set_target("edge", ["epilogue"])


def scenario_return_delay_branch(program, oracle):
    # A return to its own first packet with a taken predicated branch in its delay slots. On
    # the second round the return is still in flight when the predicated branch takes effect,
    # and the two targets follow two cycles apart. The predicated branch's target must be read
    # once the sequential reads hold what runs before it, since a read left to the last cycle
    # that can still make the switch delays the return's target.
    for block in range(8):
        start = program.base + 0x200 * (block + 1)
        following = f"round_{block + 1}" if block < 7 else "epilogue"
        program.org(start + 0xCC)
        if block == 0:
            program.label("scenario")
        program.ep(*[("x",)] * 7, name=f"round_{block}")
        program.ep(("ib",), name=f"return_{block}")
        program.ep(*[("x",)] * 5)
        program.ep(("nop", 2))
        program.ep(*[("x",)] * 6)
        program.ep(("b", f"away_{block}", 1), name=f"taken_{block}")
        oracle.set_atoms(f"taken_{block}", [1])
        oracle.set_target(f"return_{block}", [f"round_{block}", following])
        program.org(start + 0x60)
        program.ep(*[("x",)] * 6, name=f"away_{block}")
        program.ep(("x",))
        program.ep(("nop", 5))


# cases from the protocol models

def scenario_m1(program, oracle):
    # two indirect branches in flight with 40 idle words between their target packets
    program.org(0x1000)
    program.label("scenario")
    program.ep(("x",))
    program.ep(("x",))
    program.ep(("ib",), name="first")
    program.ep(("ib",), name="second")
    program.plain_eps(6, widest=1)
    oracle.set_target("first", [0x2000])
    oracle.set_target("second", [0x3000])
    oracle.idles[0x100C] = 40
    oracle.set_exception(0x1010, 1, "vector", "epilogue")
    program.org(0x4000)
    program.label("vector")
    program.plain_eps(3, widest=1)
    program.ep(("ib",))
    program.ep(("nop", 5))


def scenario_m2(program, oracle):
    # six indirect branches in consecutive packets, each in the delay slots of the one before
    program.org(0x1000)
    program.label("scenario")
    targets = [0x1100, 0x1140, 0x3000, 0x3040, 0x3080, 0x30C0]
    for index, target in enumerate(targets):
        where = program.ep(("ib",))
        oracle.set_target(where, [target])
    program.ep(("x",))
    for target in targets:
        program.org(target)
        program.plain_eps(2, widest=1)

    # Every packet up to the last target starts a range of its own, so the exception names the
    # packet after it; naming an earlier one would end an empty range, which has no record.
    oracle.set_exception(0x30C4, 1, "vector", "epilogue")
    program.org(0x4000)
    program.label("vector")
    program.plain_eps(3, widest=1)
    program.ep(("ib",))
    program.ep(("nop", 5))


def scenario_m3(program, oracle):
    # two predicated branches share one atoms packet
    program.org(0x1000)
    program.label("scenario")
    program.ep(("b", 0x1800, 1), name="first")
    program.ep(("x",))
    program.ep(("b", 0x1C00, 2), name="second")
    program.plain_eps(6, widest=1)
    oracle.set_atoms("first", [1])
    oracle.set_atoms("second", [0])
    program.org(0x1800)
    program.plain_eps(6, widest=1)
    oracle.set_exception(0x1804, 1, "vector", "epilogue")
    program.org(0x1C00)
    program.ep(("x",))
    program.org(0x4000)
    program.label("vector")
    program.plain_eps(3, widest=1)
    program.ep(("ib",))
    program.ep(("nop", 5))


def scenario_m4(program, oracle):
    # NOP 5 cut short where the taken branch takes effect, then run in full when it is not taken
    program.org(0x1000)
    program.label("scenario")
    program.ep(("b", 0x1800, 1), name="taken")
    program.ep(("b", 0x1C00))
    program.ep(("nop", 5))
    program.plain_eps(3, widest=1)
    oracle.set_atoms("taken", [1])
    program.org(0x1800)
    program.plain_eps(2, widest=1)
    program.org(0x1C00)
    program.ep(("x",))
    program.ep(("b", 0x2000))
    program.ep(("nop", 5))
    program.org(0x2000)
    program.ep(("b", 0x2800, 1), name="not_taken")
    program.ep(("b", 0x2C00))
    program.ep(("nop", 5))
    program.plain_eps(3, widest=1)
    oracle.set_atoms("not_taken", [0])
    program.org(0x2800)
    program.ep(("x",))
    program.org(0x2C00)
    program.plain_eps(2, widest=1)
    program.ep(("b", "epilogue"))
    program.ep(("nop", 5))


def scenario_m5(program, oracle):
    # resident delay slots while the branch target's line misses
    program.org(0x1000)
    program.label("scenario")
    program.ep(("b", 0x2000))
    program.plain_eps(5, widest=1)
    program.org(0x2000)
    program.plain_eps(3, widest=1)
    program.ep(("b", "epilogue"))
    program.ep(("nop", 5))


def scenario_m6(program, oracle):
    # a branch takes effect while the decoder waits on a late atom
    program.org(0x10E0)
    program.label("scenario")
    program.ep(("x",))
    program.ep(("x",))
    program.ep(("b", 0x2000))
    program.ep(("b", 0x2000, 4), name="late")
    oracle.set_atoms("late", [0])
    oracle.isolate.add(0x10EC)
    while program.cursor < 0x1100:
        program.ep(("x",))
    program.org(0x2000)
    program.plain_eps(4, widest=1)
    program.ep(("b", "epilogue"))
    program.ep(("nop", 5))


def scenario_m7(program, oracle):
    # one-instruction packets over the end of a resident line, the last one a branch
    program.org(0x10C0)
    program.label("scenario")
    while program.cursor < 0x10FC:
        program.ep(("x",))
    program.ep(("b", 0x1200))
    program.plain_eps(5, widest=1)

    # the same with the branch and its NOP 5 both in the line, so the next is never needed
    program.org(0x1200)
    while program.cursor < 0x12F8:
        program.ep(("x",))
    program.ep(("b", "epilogue"))
    program.ep(("nop", 5))


def scenario_unexpected(words, empty=False):
    """A packet that no event can use, placed after the atoms packet of a branch that is not taken."""
    def scenario(program, oracle):
        program.org(0x1000)
        program.label("scenario")
        if empty:
            # the earlier branch takes effect right after the atom is used, so the range is empty
            program.ep(("b", 0x1100))
            program.plain_eps(4, widest=1)
            oracle.atoms[program.ep(("b", 0x1200, 1))] = [0]
            program.org(0x1100)
        else:
            program.plain_eps(2, widest=1)
            oracle.atoms[program.ep(("b", 0x1200, 1))] = [0]
        found = program.ep(("x",))
        oracle.injections[found] = words(found)
        oracle.recover.add(program.ep(("x",)))
        program.plain_eps(3, widest=1)
        program.ep(("b", "epilogue"))
        program.ep(("nop", 5))
    return scenario


# cases for corners that the cases above do not reach

def scenario_far_after_repeat(program, oracle):
    # six branches in flight, the first five to one packet, so its range repeats
    program.org(0xFF8100)
    program.label("scenario")
    program.ep(("x",))
    for _ in range(5):
        program.ep(("b", "repeated"))
    program.ep(("b", "far_away"))
    program.ep(("x",), ("x",), name="repeated")

    # The sixth lands 64 KB on and across the 16 MB line, so the range after the repeat is
    # written long, and the direct targets carry into bit 24 of the address both ways.
    program.org(0x1008200)
    program.label("far_away")
    program.plain_eps(3, widest=3)
    program.ep(("b", "epilogue"))
    program.ep(("nop", 5))


def scenario_far_banks(program, oracle):
    # Direct branches across the 16 MB line, up and down, from every slot of a read. Each
    # branch stands in the first read of its landing, which starts at the branch's slot or
    # before it in the same fetch packet, or after it in the fetch packet before. Every bank
    # then forms the target's upper bits with a carry and a borrow, from both packets.
    x = ("x",)
    reads = {"up": [], "down": []}
    for slot in range(8):
        reads["up"].append((slot, 0 if slot % 2 else slot))
        reads["down"].append((slot, slot if slot % 2 else 0))
        if slot < 7:
            reads["up"].append((slot, 7))
            reads["down"].append((slot, slot + 1))
    landings = []
    for index in range(len(reads["up"])):
        for direction, region in (("up", 0xFFC000), ("down", 0x1000000)):
            slot, start = reads[direction][index]
            landings.append((region + 0x80 * index + 4 * start, slot, start))

    for number, (address, slot, start) in enumerate(landings):
        following = f"far_{number + 1}" if number + 1 < len(landings) else "epilogue"
        program.org(address)
        program.label(f"far_{number}")
        if number == 0:
            program.label("scenario")
        if slot >= start:
            program.ep(*[x] * (slot - start), ("b", following))
        else:
            program.ep(*[x] * (8 - start))
            program.ep(*[x] * slot, ("b", following))
        program.ep(("nop", 5))


def scenario_long_nops(program, oracle):
    # NOPs of 8 to 15 cycles, one inside its packet, with no branch in flight
    program.org(0xA100)
    program.label("scenario")
    program.ep(("x",), ("nop", 9))
    program.ep(("nop", 15))
    program.ep(("x",), ("nop", 12), ("x",))
    program.ep(("nop", 8))
    program.ep(("nop", 0))

    # a NOP 12 cut short by the branch before it, then two branches in flight and a NOP 13
    program.ep(("b", "cut"))
    program.ep(("x",), ("nop", 12))
    program.org(0xA200)
    program.ep(("x",), name="cut")
    program.ep(("b", "second_cut"))
    program.ep(("b", "third_cut"))
    program.ep(("nop", 13))
    program.org(0xA280)
    program.ep(("x",), ("x",), name="second_cut")
    program.org(0xA2C0)
    program.ep(("x",), name="third_cut")

    # a taken predicated branch and a NOP 14 in one packet
    program.ep(("b", "fused", 3), ("nop", 14), name="fused_branch")
    oracle.set_atoms("fused_branch", [1])
    program.org(0xA304)
    program.ep(("x",), ("nop", 10), name="fused")
    program.ep(("b", "epilogue"))
    program.ep(("nop", 5))


def scenario_late_indirect(program, oracle):
    # a taken predicated return whose target packet is held back on the trace port
    program.org(0xB100)
    program.label("scenario")
    program.plain_eps(2)
    where = program.ep(("x",), ("ib", 4), name="late_return")
    program.plain_eps(5, widest=2)
    oracle.set_atoms("late_return", [1])
    oracle.set_target("late_return", ["landing"])
    oracle.late_targets.add(where)
    program.org(0xB240)
    program.ep(("x",), ("x",), name="landing")
    program.plain_eps(2)
    program.ep(("b", "epilogue"))
    program.ep(("nop", 5))


def scenario_sync_at_one(program, oracle):
    # a location of count 1 right after a branch that used its atom, then a sync packet
    program.org(0xC100)
    program.label("scenario")
    program.plain_eps(2)
    program.ep(("x",), ("b", "never", 5), name="not_taken")
    oracle.set_atoms("not_taken", [0])
    program.ep(("x",), ("x",), name="named")
    oracle.set_sync("named", 1, "restart")
    program.plain_eps(2)
    program.org(0xC1C0)
    program.ep(("x",), name="never")
    program.org(0xC300)
    program.label("restart")
    program.plain_eps(3)
    program.ep(("b", "epilogue"))
    program.ep(("nop", 5))


def scenario_top_of_memory(program, oracle):
    # code at the top of the address space: a loop of 2,400 iterations, one of 3, and a return
    program.org(0xFFFFE100)
    program.label("scenario")
    program.plain_eps(6, widest=3)
    oracle.loops[program.ep(("x",), ("sp",))] = (14, 2400, 0)
    program.plain_eps(14, widest=2)
    program.plain_eps(6, widest=3)
    oracle.loops[program.ep(("sp",))] = (2, 3, 0)
    program.plain_eps(4, widest=2)
    program.ep(("x",), ("ib",), name="return")
    program.ep(("nop", 5))
    oracle.set_target("return", ["landing"])
    program.org(0xFFFFFF00)
    program.ep(("x",), ("x",), name="landing")
    program.ep(("b", "epilogue"))
    program.ep(("nop", 5))


def scenario_turnover(program, oracle):
    # Line slots are replaced in round-robin order, so a line requested 64 requests ago is the
    # next to go. Each step branches to a packet at the end of such a line (L), and that packet
    # runs on into line L+1, which is missing. Its request replaces L itself, so the packet's
    # slots in L must be kept while L+1 is read alone. A first round touches line 0 of each of
    # the 64 tracks, and every later step then makes exactly one request. The steps take every
    # start slot, every place in the kept slots and every kind of packet, in shuffled rounds.
    rng = program.rng
    tracks = 64
    lines = 15
    first = program.base + 0x100

    def line(track, index):
        return first + 0x100 * (track * lines + index)

    def step(track, index):
        return f"turn_{track}_{index}"

    def after(track, index):
        if track < tracks - 1:
            return step(track + 1, index)
        return step(0, index + 1) if index < lines - 2 else "epilogue"

    for track in range(tracks):
        program.org(line(track, 0))
        program.ep(("b", f"touch_{track + 1}" if track < tracks - 1 else step(0, 0)),
                   name=f"touch_{track}" if track else "scenario")
        program.ep(("nop", 5))
    choices = [(start, where, kind) for start in range(1, 8) for where in range(8 - start)
               for kind in ("direct", "indirect", "sploop")]
    order = []
    while len(order) < tracks * (lines - 1):
        rng.shuffle(choices)
        order += choices
    for track in range(tracks):
        for index in range(lines - 1):
            # the packet runs from slot `start` of the last fetch packet of L into L+1
            start, where, kind = order[index * tracks + track]
            tail = rng.randint(0, start - 1)
            size = 8 - start + tail + 1
            body = [("x",)] * size
            if kind == "direct":
                body[where] = ("b", after(track, index))
            elif kind == "indirect":
                body[where] = ("ib",)
            elif kind == "sploop":
                body[where] = ("sp",)
            if kind in ("direct", "indirect") and size - 1 > where:
                body[-1] = ("nop", 5)
            program.org(line(track, index) + 0xE0 + 4 * start)
            address = program.ep(*body, name=step(track, index))
            if kind == "indirect":
                oracle.set_target(address, [after(track, index)])
            if kind in ("direct", "indirect"):
                program.plain_eps(1 if body[-1][0] == "nop" else 5, widest=2)
                continue
            if kind == "sploop":
                count = rng.randint(1, 3)
                oracle.loops[address] = (count, rng.randint(1, 3), 0)
                program.plain_eps(count, widest=2)
                program.plain_eps(2, widest=2)
            program.ep(("x",), ("b", after(track, index)))
            program.ep(("nop", 5))


def scenario_loop_bodies(program, oracle):
    # Every body length from 1 to 14 twice, in shuffled order, each loop run three times. One
    # loop of each length takes an exception at a packet of its second iteration, which ends
    # the range inside the replay. Half of the SPLOOP packets come right after the previous
    # body, so the decoder holds them while the loop buffer replays.
    rng = program.rng
    loops = [(length, cut) for length in range(1, 15) for cut in (False, True)]
    rng.shuffle(loops)
    program.label("scenario")
    for length, cut in loops:
        if rng.random() < 0.5:
            program.plain_eps(6, widest=3)
        where = program.ep(*([("x",)] * rng.randint(0, 3) + [("sp",)] + [("x",)] * rng.randint(0, 2)))
        oracle.loops[where] = (length, 3, 0)
        body = [program.ep(*[("x",)] * rng.randint(1, 8)) for _ in range(length)]
        if cut and length > 1:
            oracle.set_exception(body[rng.randint(1, length - 1)], 2, "handler", None)
    program.plain_eps(6, widest=3)
    program.ep(("b", "epilogue"))
    program.ep(("nop", 5))
    program.org((program.cursor + 0x100) & ~0xFF)
    program.label("handler")
    program.plain_eps(2, widest=2)
    program.ep(("ib",))
    program.ep(("nop", 5))


def scenario_loop_exception(program, oracle):
    # A loop of 14 packets run four times, and an exception that names the tenth packet of the
    # last iteration. The location falls 37 packets into the loop buffer's replay.
    rng = program.rng
    program.label("scenario")
    program.plain_eps(6, widest=3)
    oracle.loops[program.ep(("x",), ("sp",))] = (14, 4, 0)
    body = [program.ep(*[("x",)] * rng.randint(1, 4)) for _ in range(14)]
    oracle.set_exception(body[9], 4, "handler", None)
    program.plain_eps(4, widest=2)
    program.ep(("b", "epilogue"))
    program.ep(("nop", 5))
    program.org((program.cursor + 0x100) & ~0xFF)
    program.label("handler")
    program.plain_eps(2, widest=2)
    program.ep(("ib",))
    program.ep(("nop", 5))


def scenario_error_in_repeat(program, oracle):
    # A branch back to itself repeats its range. An indirect target comes where its fifth atom
    # should, at the first packet after the branch took effect, so the range is empty.
    program.org(0xD100)
    program.label("scenario")
    program.plain_eps(2)
    program.ep(("b", "spin", 2), name="spin")
    program.ep(("nop", 5))
    oracle.set_atoms("spin", [1, 1, 1, 1, 1, 1, 0])
    oracle.set_wrong("spin", "atom", 5, [3 << 28, 0xD100])
    program.plain_eps(3)
    oracle.recover.add(program.ep(("x",), ("x",)))
    program.plain_eps(2)
    program.ep(("b", "epilogue"))
    program.ep(("nop", 5))


def scenario_second_branch(program, oracle):
    # A predicated branch that is not taken, then a direct branch followed by a NOP of five
    # cycles or more, all in one read. The second branch's target is kept from that read and
    # is fetched once the first branch's atom shows a 0. In the first four groups another
    # direct branch stands behind the second one in the same read and never runs. The fourth
    # read starts in slot 6 and wraps into the next fetch packet. In the last two groups the
    # read starts one slot before the predicated branch.
    program.org(0x1000)
    program.label("scenario")
    program.ep(("x",))
    program.ep(("b", "second_0"))
    program.ep(("nop", 5))
    groups = [
        (0x1200, [[("b", 0x1A00, 3)], [("b", "second_1")], [("nop", 5)], [("b", 0x1B40)]]),
        (0x1308, [[("b", 0x1A00, 5)], [("b", "second_2")], [("nop", 5)], [("x",), ("x",)], [("b", 0x1B80)]]),
        (0x1400, [[("b", 0x1A00, 1)], [("b", "second_3"), ("b", 0x1BC0)], [("nop", 6)]]),
        (0x1518, [[("b", 0x1A00, 2)], [("b", "second_4")], [("nop", 5)], [("b", 0x1FE0)]]),
        (0x1640, [[("x",)], [("b", 0x1A00, 4)], [("b", "second_5")], [("nop", 5)]]),
        (0x1720, [[("x",), ("b", 0x1A00, 6)], [("b", "second_6")], [("nop", 7)]]),
    ]
    for index, (address, packets) in enumerate(groups):
        program.org(address)
        program.label(f"second_{index}")
        for number, packet in enumerate(packets):
            where = program.ep(*packet)
            if any(instruction[0] == "b" and len(instruction) > 2 for instruction in packet):
                oracle.atoms[where] = [0]
    program.org(0x1840)
    program.label("second_6")
    program.plain_eps(2, widest=2)
    program.ep(("b", "epilogue"))
    program.ep(("nop", 5))


def scenario_delay_slot_reads(program, oracle):
    # Sequential reads stop once the queue holds the cycles up to a taken branch's effect. The
    # branch stands in the sixth slot of a read and its delay slots are wide packets that run
    # through the next four entries, so the last delay slot is read only just in time and a
    # sequential read stopped a cycle early loses its slot to the target's reads.
    x = ("x",)
    groups = [
        ("b", [1, 8, 6, 7, 6]),
        ("predicated", [1, 8, 6, 7, 5]),
        ("indirect", [1, 7, 7, 7, 6]),
        ("b", [1, 7, 7, 7, 8]),
        ("predicated", [1, 8, 6, 7, 8]),
        ("indirect", [1, 8, 6, 7, 6]),
    ]
    program.org(0x1000)
    program.label("scenario")
    program.ep(x)
    program.ep(("b", "reads_0"))
    program.ep(("nop", 5))
    for index, (kind, widths) in enumerate(groups):
        program.org(0x1200 + 0x100 * index)
        program.label(f"reads_{index}")
        following = f"landing_{index}"
        program.ep(x, x, x)
        if kind == "b":
            program.ep(x, x, ("b", following))
        elif kind == "predicated":
            oracle.atoms[program.ep(x, x, ("b", following, 4))] = [1]
        else:
            oracle.set_target(program.ep(x, x, ("ib",)), [following])
        for width in widths:
            program.ep(*[x] * width)
        program.org(0x1E00 + 0x20 * index)
        program.ep(x, x, name=following)
        program.ep(("b", f"reads_{index + 1}" if index + 1 < len(groups) else "epilogue"))
        program.ep(("nop", 5))


def regions(program, first, count, size):
    """Start addresses of `count` regions of `size` bytes from `first` on, in shuffled order."""
    places = [first + size * index for index in range(count)]
    program.rng.shuffle(places)
    return places


def scenario_r11_nop_chains(program, oracle):
    # Each target holds a branch to the next target and then a NOP 5. The branch stands in
    # slot 0 to 7 of the read that starts at its target, and the target's place in its fetch
    # packet steps through all eight banks along each chain.
    first = program.base + 0x200
    places = regions(program, first, 64, 0x40)
    names = [f"link_{slot}_{step}" for slot in range(8) for step in range(8)] + ["epilogue"]
    for index in range(64):
        slot, step = divmod(index, 8)
        program.org(places[index] + 4 * step)
        program.ep(*[("x",)] * slot, ("b", names[index + 1]), name=names[index])
        program.ep(("nop", 5))

    # entry, in the line after the chains so that every read of the last chain line hits
    program.org(first + 0x1000)
    program.ep(("x",), name="scenario")
    program.ep(("b", names[0]))
    program.ep(("nop", 5))


def scenario_r11_jump_chains(program, oracle):
    # Jump to jump with five one-instruction packets in the delay slots, four links for each
    # slot of the branch in its read
    first = program.base + 0x200
    places = regions(program, first, 32, 0x80)
    names = [f"jump_{slot}_{step}" for slot in range(8) for step in range(4)] + ["flight_0"]
    for index in range(32):
        slot, step = divmod(index, 4)
        program.org(places[index] + 4 * ((3 * step + slot) % 8))
        program.ep(*[("x",)] * slot, ("b", names[index + 1]), name=names[index])
        program.plain_eps(5, widest=1)

    # Six branches in consecutive packets, each target a branch again, so six stay in flight
    # and one takes effect every cycle. Each target's branch stands in the given slot of its read.
    first += 0x1000
    places = regions(program, first, 96, 0x40)
    for slot in range(8):
        group = places[12 * slot:12 * slot + 12]
        program.org(group[0] + 4 * slot)
        program.ep(("x",), name=f"flight_{slot}")
        for index in range(6):
            program.ep(("b", f"hop_{slot}_{index}"))
        for index in range(6):
            program.org(group[1 + index] + 4 * ((slot + index) % 8))
            program.ep(*[("x",)] * slot, ("b", f"land_{slot}_{index}"), name=f"hop_{slot}_{index}")
        for index in range(5):
            program.org(group[7 + index] + 4 * index)
            program.ep(("x",), name=f"land_{slot}_{index}")

        # the last target runs on into the next chain
        following = f"flight_{slot + 1}" if slot < 7 else "epilogue"
        program.org(program.labels[f"flight_{slot}"] + 0x1C)
        program.ep(("x",), name=f"land_{slot}_5")
        program.ep(("b", following))
        program.ep(("nop", 5))

    program.org(first + 0x1800)
    program.ep(("x",), name="scenario")
    program.ep(("b", names[0]))
    program.ep(("nop", 5))


def scenario_r12(program, oracle):
    # The last fetch packet of a line that is filled on demand, with the next line never on
    # the path. The packet holds a return, a direct branch or a taken predicated branch, and
    # its delay slots stay inside it. It is entered at each of its first seven slots, either
    # by a branch or by running on from the fetch packet before it.
    instances = [(kind, offset) for offset in range(7) for kind in ("return", "direct", "predicated")]
    names = [f"fill_{index}" for index in range(len(instances))] + ["epilogue"]
    for index, (kind, offset) in enumerate(instances):
        line = program.base + 0x200 * (index + 1)
        following = names[index + 1]
        if offset % 2 == 0:
            program.org(line + 0xC0 + 4 * offset)
            program.label(names[index])
            while program.cursor < line + 0xE0 + 4 * offset:
                program.ep(("x",))
        else:
            program.org(line + 0xE0 + 4 * offset)
            program.label(names[index])
        if kind == "return":
            where = program.ep(("ib",))
            oracle.set_target(where, [following])
        elif kind == "direct":
            program.ep(("b", following))
        else:
            where = program.ep(("b", following, 1 + index % 7))
            oracle.atoms[where] = [1]
        if program.cursor <= line + 0xF4 and kind == "direct":
            program.ep(("x",), ("x",))
            program.ep(("nop", 4))
        else:
            program.ep(("nop", 5))
        if program.cursor > line + 0x100:
            raise AssertionError(f"{names[index]} runs into the next line")
    program.org(program.base + 0x100)
    program.ep(("x",), name="scenario")
    program.ep(("b", names[0]))
    program.ep(("nop", 5))


def scenario_r13(program, oracle):
    # A taken predicated branch after 45 one-instruction packets
    program.org(program.base + 0x100)
    program.label("scenario")
    for _ in range(45):
        program.ep(("x",))
    program.ep(("b", "second_run", 2), name="predicated")
    program.ep(("nop", 5))
    oracle.set_atoms("predicated", [1])

    # a taken predicated return after 50
    program.org(program.base + 0x300)
    program.label("second_run")
    for _ in range(50):
        program.ep(("x",))
    program.ep(("ib", 3), name="predicated_return")
    program.ep(("nop", 5))
    oracle.set_atoms("predicated_return", [1])
    oracle.set_target("predicated_return", ["third_run"])

    # an exception that names the 49th packet of a run, then a predicated branch that is not
    # taken after 40 more
    program.org(program.base + 0x500)
    program.label("third_run")
    for _ in range(48):
        program.ep(("x",))
    program.ep(("x",), name="faulting")
    oracle.set_exception("faulting", 1, "handler", None)
    for _ in range(40):
        program.ep(("x",))
    program.ep(("b", "never", 5), name="not_taken")
    oracle.set_atoms("not_taken", [0])
    for _ in range(41):
        program.ep(("x",))
    program.ep(("b", "epilogue"))
    program.ep(("nop", 5))
    program.org(program.base + 0x800)
    program.ep(("x",), name="never")
    program.org(program.base + 0x900)
    program.label("handler")
    program.plain_eps(2, widest=2)
    program.ep(("ib",))
    program.ep(("nop", 5))


R15_DELAY_SLOTS = [
    [[("nop", 4)], [("x",)]],
    [[("x",)], [("nop", 4)]],
    [[("nop", 2)], [("x",), ("x",)], [("nop", 2)]],
    [[("x",)], [("nop", 3)], [("x",)]],
    [[("x",), ("nop", 2)], [("x",)], [("x",)]],
    [[("nop", 3)], [("nop", 3)]],
    [[("x",)], [("x",)], [("nop", 7)]],
    [[("nop", 1)], [("x",), ("x",), ("x",)], [("nop", 2)], [("x",)]],
]


def scenario_r15(program, oracle):
    # Delay slots made of multi-cycle NOPs and ordinary packets. The last NOP of two patterns
    # still runs when the branch takes effect and is cut there. The branch stands in each slot
    # of its read, four times with different delay slots.
    first = program.base + 0x200
    places = regions(program, first, 32, 0x80)
    names = [f"link_{slot}_{round_}" for slot in range(8) for round_ in range(4)] + ["epilogue"]
    for index in range(32):
        slot, round_ = divmod(index, 4)
        program.org(places[index] + 4 * ((3 * slot + 5 * round_) % 8))
        program.ep(*[("x",)] * slot, ("b", names[index + 1]), name=names[index])
        for packet in R15_DELAY_SLOTS[(slot + 2 * round_) % 8]:
            program.ep(*packet)
    program.org(first + 0x1000)
    program.ep(("x",), name="scenario")
    program.ep(("b", names[0]))
    program.ep(("nop", 5))


def scenario_first_slot_delay(program, oracle):
    # A direct branch in the first slot of a read, its delay slots packets of 4, 8, 8, 7 and
    # 5 instructions, and its target in another line. The read starts at four places in the
    # fetch packet.
    x = ("x",)
    program.org(0x1000)
    program.label("scenario")
    program.ep(x)
    program.ep(("b", "wide_0"))
    program.ep(("nop", 5))
    for index, start in enumerate((0, 3, 5, 6)):
        program.org(0x1200 + 0x100 * index + 4 * start)
        program.ep(("b", f"landing_{index}"), name=f"wide_{index}")
        for width in (4, 8, 8, 7, 5):
            program.ep(*[x] * width)
        program.org(0x1E00 + 0x20 * index)
        program.ep(x, x, name=f"landing_{index}")
        program.ep(("b", f"wide_{index + 1}" if index < 3 else "epilogue"))
        program.ep(("nop", 5))


class RecoveryScript(Script):
    """Errors in the second pass only, with idle words before each error and each restart."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.second_pass_unusable = {}
        self.second_pass_taken = set()
        self.idle_words = {}

    def before(self, dsp):
        # idle words ahead of an error while tracking, and ahead of a restart while stopped
        if self.pass_count == 2 and dsp.pc in self.idle_words and (dsp.pc in self.recover) != dsp.tracking:
            dsp.flush_atoms()
            dsp.trace.extend([0] * self.idle_words[dsp.pc])
        return super().before(dsp)

    def atom(self, dsp, packet):
        return self.pass_count == 2 and packet.address in self.second_pass_taken

    def unusable(self, dsp):
        if self.pass_count == 2:
            return self.second_pass_unusable.get(dsp.pc)
        return None


def scenario_error_recovery(program, oracle):
    # Stations in lines of their own, run once in the first pass. In the second the trace
    # pauses with idle words until the block has caught up, then an unexpected packet stops
    # the tracking at each station, and the sync packet that restarts it follows after a few
    # idle words or at once. At some stations the program has branched, in the second pass
    # only, to a line that the first pass never ran, so the restart waits for a fill. At
    # others a second unexpected packet follows the sync at once, so the restart writes only
    # an error mark, and a second sync comes after it.
    errors = [
        ([6 << 28, 0x9000], 0, False, None),
        ([0xABCD0123, 0, 0], 4, False, None),
        ([2 << 28], 12, False, None),
        ([5 << 28], 40, False, None),
        ([(4 << 28) | (3 << 12), 0x9000], 2, False, None),
        ([6 << 28, 0x9000], 0, True, None),
        ([0xABCD0123, 0, 0], 12, True, None),
        ([2 << 28], 40, True, None),
        ([6 << 28, 0x9000], 4, False, [5 << 28]),
        ([2 << 28], 8, False, [(4 << 28) | (9 << 24) | 1, 0x9000]),
        ([6 << 28, 0x9000], 4, True, [5 << 28]),
        ([0xABCD0123, 0, 0], 8, True, [(4 << 28) | (9 << 24) | 1, 0x9000]),
    ]
    for index, (words, gap, fill, again) in enumerate(errors):
        line = program.base + 0x200 * (index + 1)
        following = f"station_{index + 1}" if index < len(errors) - 1 else "epilogue"
        program.org(line)
        program.ep(("x",), ("x",), name="scenario" if index == 0 else f"station_{index}")
        program.ep(("b", line + 0xC0, 1 + index % 7))
        found = program.ep(("x",))
        oracle.second_pass_unusable[found] = words
        oracle.idle_words[found] = 600 if index == 0 else 200
        branch = program.ep(("x",), ("b", line + 0x100, 1 + index % 7))
        program.ep(("x",))
        program.ep(("x",))
        program.ep(("nop", 3))
        restart = program.ep(("x",))
        second = program.ep(("x",), ("x",))
        program.ep(("b", following))
        program.ep(("nop", 5))
        program.org(line + 0xC0)
        program.ep(("x",))
        if fill:
            oracle.second_pass_taken.add(branch)
            program.org(line + 0x100)
            restart = program.ep(("x",))
            second = program.ep(("x",), ("x",))
            program.ep(("b", following))
            program.ep(("nop", 5))
        oracle.recover.add(restart)
        oracle.idle_words[restart] = gap
        if again:
            oracle.second_pass_unusable[restart] = again
            oracle.recover.add(second)
            oracle.idle_words[second] = 8


# cases for the decoder's faults: traces written packet by packet, with the ranges that the
# interface document gives for them listed by hand and checked against the model

def sync_packet(address):
    return [1 << 28, address]


def atoms_packet(*bits):
    return [(2 << 28) | (len(bits) << 23) | sum(bit << index for index, bit in enumerate(bits))]


def target_packet(address):
    return [3 << 28, address]


def loop_packet(body, iterations, early, address):
    return [(4 << 28) | (body << 24) | (iterations << 12) | early, address]


def location_packet(count):
    return [(5 << 28) | count]


def exception_packet(address):
    return [6 << 28, address]


class Given:
    """Ranges (start, instructions, reason) or None for an error mark, in the DSP's form."""

    def __init__(self, ranges, packets):
        self.ranges = []
        self.tracked = [None] * packets
        self.tracked_lines = set()
        self.errors = 0
        for item in ranges:
            if item is None:
                self.ranges.append(None)
                self.errors += 1
                continue
            start, length, reason = item
            last = start + 4 * (length - 1)
            self.ranges.append((start, last, reason))
            self.tracked_lines.update(range(start >> 8, (last >> 8) + 1))


def run_given(name, seed, scenario, base, passes=3, flags=0, pause_cycles=0):
    """A scenario gives the trace, the ranges and the packet count, and the index of the trace
    word before which the trace pauses for pause_cycles core cycles when it marks one."""
    rng = random.Random(seed)
    program = Program(base, rng)
    trace, ranges, packets, *marked = scenario(program, passes)
    pause = None
    if pause_cycles:
        if not marked:
            raise AssertionError(f"{name}: a pause of {pause_cycles} cycles, but the scenario marks no trace word")
        pause = (marked[0], pause_cycles)
    write_case(name, (base, program.words()), trace, Given(ranges, packets), flags=flags, passes=passes,
               pause=pause, note=f"({passes} passes)")


def scenario_loc_names_target(program, passes):
    # A predicated indirect branch whose effect falls on the packet that a location of 2 names.
    # The NOP packet between them is decoded with the location before the exception is parsed.
    program.org(0x10000)
    program.ep(("ib", 5))
    program.ep(("nop", 5))
    for address in (0x10400, 0x10800, 0x10C00):
        program.org(address)
        program.plain_eps(3, widest=1)
    trace = []
    ranges = []
    for _ in range(passes):
        trace += sync_packet(0x10000) + atoms_packet(1) + target_packet(0x10400) + location_packet(2)
        trace += exception_packet(0x10800) + location_packet(3) + exception_packet(0x10C00) + location_packet(2)
        ranges += [(0x10000, 2, EXCEPTION), (0x10800, 2, EXCEPTION), (0x10C00, 1, SYNC)]
    return trace + sync_packet(0x10000), ranges, 5 * passes


def scenario_loc_names_fused_target(program, passes):
    # A predicated branch with a NOP 6 in its own packet takes effect at the next packet, which
    # a location of 1 names; the sync behind it drops the branch.
    program.org(0x10000)
    program.ep(("b", 0x10400, 3), ("nop", 6))
    for address in (0x10400, 0x10800):
        program.org(address)
        program.plain_eps(3, widest=1)
    trace = []
    ranges = []
    for _ in range(passes):
        trace += sync_packet(0x10000) + atoms_packet(1) + location_packet(1) + sync_packet(0x10800)
        trace += location_packet(2)
        ranges += [(0x10000, 2, SYNC), (0x10800, 1, SYNC)]
    return trace + sync_packet(0x10000), ranges, 2 * passes


def scenario_stale_entry_wide_target(program, passes):
    # Two branches take effect one cycle apart and the second target is a packet of eight
    # instructions with a NOP 15. On cached lines the read ahead of the second target and the
    # buffer's own read of it land in the same queue entry.
    program.org(0x04000014)
    program.ep(("b", 0x04000418, 1))
    program.ep(("b", 0x04000810), ("x",), ("x",))
    for width in (5, 4, 7, 4):
        program.ep(*[("x",)] * width)
    program.org(0x04000418)
    program.ep(*[("x",)] * 4)
    program.ep(("x",))
    program.org(0x04000810)
    program.ep(("x",), ("nop", 15), *[("x",)] * 6)
    program.ep(("x",), ("b", 0x04000C04))
    for width in (7, 4, 4, 4, 4, 4, 4, 4):
        program.ep(*[("x",)] * width)
    program.org(0x04000C04)
    for _ in range(6):
        program.ep(("x",), ("x",))
    program.org(0x04001000)
    program.plain_eps(3, widest=1)
    trace = []
    ranges = []
    for _ in range(passes):
        trace += sync_packet(0x04000014) + atoms_packet(1) + location_packet(16)
        trace += exception_packet(0x04001000) + location_packet(2)
        ranges += [(0x04000014, 24, BRANCH), (0x04000418, 4, BRANCH), (0x04000810, 33, BRANCH),
                   (0x04000C04, 4, EXCEPTION), (0x04001000, 1, SYNC)]
    return trace + sync_packet(0x04000014), ranges, 17 * passes


def scenario_stale_entry_random(program, oracle):
    # Groups of the same shape as stale_entry_wide_target with random widths, slots, NOPs and
    # places: a taken predicated branch, a second branch in the next packet, a short first
    # target, and a second target eight instructions wide. Some second targets run on into a loop.
    rng = program.rng
    x = ("x",)
    groups = 16
    names = [f"group_{index}" for index in range(groups)] + ["epilogue"]
    for index in range(groups):
        region = program.base + 0x400 + 0x400 * index
        program.org(region + 4 * rng.randint(0, 7))
        program.label(names[index])
        if index == 0:
            program.label("scenario")
        program.plain_eps(rng.randint(0, 2), widest=3)
        first_target = region + 0x100 + 4 * rng.randint(0, 40)
        second_target = region + 0x200 + 4 * rng.randint(0, 50)
        creg = rng.randint(1, 7)
        width = rng.randint(1, 3)
        slot = rng.randrange(width)
        packet = [x] * width
        packet[slot] = ("b", first_target, creg)
        where = program.ep(*packet)
        oracle.atoms[where] = [1]
        width = rng.randint(1, 4)
        slot = 0 if rng.random() < 0.5 else rng.randrange(width)
        packet = [x] * width
        packet[slot] = ("b", second_target)
        program.ep(*packet)
        for _ in range(4):
            program.ep(*[x] * rng.randint(1, 7))
        program.org(first_target)
        program.ep(*[x] * rng.randint(1, 8))
        program.ep(x)

        # second target: eight instructions, mostly with a long NOP
        program.org(second_target)
        packet = [x] * 8
        if rng.random() < 0.9:
            packet[rng.randrange(8)] = ("nop", rng.randint(6, 15))
        program.ep(*packet)
        if rng.random() < 0.3:
            for _ in range(6):
                program.ep(*[x] * rng.randint(1, 4))
            oracle.loops[program.ep(x, ("sp",))] = (2, rng.randint(1, 3), 0)
            program.plain_eps(2, widest=4)
            program.plain_eps(3, widest=6)
        width = rng.randint(1, 4)
        packet = [x] * width
        packet[rng.randrange(width)] = ("b", names[index + 1])
        program.ep(*packet)
        for _ in range(5):
            program.ep(*[x] * rng.randint(1, 6))


DROPPED_READ_AHEAD_IMAGE = [
    (0x0002D410, "5d1467a3 62a4c4be 2a0d4012 16828941 b2298225 14900d0e 8cf252e6 b6cdfd23 d7d8515b 1453a39a "
                 "8b2ee695 00004b90 0d1786cf d608c242"),
    (0x0002D4C0, "22d25b9f 71bc5bf5 f967a39a ffffea51 44c6095c e6ef989d 073cc4c1 b0a6003a 28c99eb9 c00fd370 "
                 "c3b814d4 72699099 28de6835 e00ff890 df1c0c79 e0357b41 29e1f940"),
    (0x0002D67C, "ea5f67e1 3d706da7 5c38b7ba d7c76e59 82e7d01b bfffd510 7c2fe10d 5922401a"),
    (0x000354F0, "9ff058d0 600d73bb 3bbb2c5c f304a132 f8eb835b 0662c80f 6a24c914 650788ee"),
    (0x0003564C, "34bccf14 62f02074 1fefbf70 08043972 894c2b63 bb7a3f01 23232b60"),
    (0x000355F4, "dc290401 1758f094"),
]


def scenario_dropped_read_ahead(program, passes):
    # A location of 1 drops a direct and an indirect branch in flight while the indirect
    # branch's read ahead is on its way into the entry that the oldest switch hands over.
    # Words of a random program, with a one-instruction packet at 0x2d800 for the end.
    for address, words in DROPPED_READ_AHEAD_IMAGE:
        program.put(address, [int(word, 16) for word in words.split()])
    program.org(0x0002D800)
    program.plain_eps(3, widest=1)
    trace = []
    ranges = []
    for _ in range(passes):
        trace += sync_packet(0x0002D4C0) + atoms_packet(1, 0, 0, 1) + target_packet(0x000354F0)
        trace += atoms_packet(0, 0, 0) + location_packet(1) + exception_packet(0x0003564C)
        trace += target_packet(0x000355F4) + location_packet(1) + exception_packet(0x0002D438)
        trace += atoms_packet(0) + location_packet(1) + exception_packet(0x0002D800) + location_packet(2)
        ranges += [(0x0002D4C0, 14, BRANCH), (0x0002D410, 12, INDIRECT), (0x000354F0, 7, BRANCH),
                   (0x0002D67C, 6, EXCEPTION), (0x0003564C, 4, EXCEPTION), (0x0002D438, 2, BRANCH),
                   (0x0002D67C, 6, EXCEPTION), (0x0002D800, 1, SYNC)]
    return trace + sync_packet(0x0002D4C0), ranges, 26 * passes


def scenario_restart_unusable_after_loop(program, passes):
    # A location of 1 names the first packet of a loop body, and the exception or sync behind it
    # restarts at T, a NOP 13 in a line that the earlier passes cached. The packet after the
    # restart can be used by no event, so it is found at T and only the error mark is written.
    line = 0x20000
    vector = 0x20400
    program.org(line)
    program.plain_eps(2, widest=1)
    program.ep(("sp",))
    for _ in range(6):
        program.ep(("x",), ("x",))
    program.plain_eps(4, widest=2)
    program.org(vector)
    program.ep(("nop", 13))
    program.plain_eps(4, widest=1)
    unusable = [[2 << 28], [2 << 28], loop_packet(6, 0, 0, vector), [0xF0000000], [2 << 28]]
    trace = []
    ranges = []
    for number in range(passes):
        restart = sync_packet(vector) if number == passes - 1 else exception_packet(vector)
        trace += sync_packet(line) + loop_packet(6, 20, 0, line + 8) + location_packet(1) + restart
        trace += unusable[number % len(unusable)] + sync_packet(vector + 4) + location_packet(2)
        ranges += [(line, 3, SYNC if number == passes - 1 else EXCEPTION), None, (vector + 4, 1, SYNC)]
    return trace + sync_packet(line), ranges, 4 * passes


# widths of the body's packets, iterations, and the iteration and packet that a location names
LOOP_BODIES = [
    ([1, 4, 5], 5, 5, 2),
    ([2, 3, 1, 2, 2], 4, 4, 4),
    ([1, 3, 2, 4, 1, 4, 3], 3, 3, 6),
    ([1, 2, 1, 3, 2, 1, 4, 1, 2, 1, 3, 1, 2, 2], 2, 2, 13),
]


def scenario_loop_body_line_end(program, passes):
    # Loop bodies that end with the last instruction of a line, left by an exception that names a
    # packet of the last iteration. Execution never reaches the next line, which holds packets of
    # four. Each loop starts with a NOP 5 in a packet of four and a SPLOOP packet of two, and a
    # sync packet starts each at a whole number of reads before the line's end.
    starts = []
    for index, (widths, _, _, _) in enumerate(LOOP_BODIES):
        line_end = 0x600100 + 0x200 * index
        body = line_end - 4 * sum(widths)
        start = body - 24
        starts.append((start, body))
        program.org(start)
        program.ep(("x",), ("nop", 5), ("x",), ("x",))
        program.ep(("x",), ("sp",))
        for width in widths:
            program.ep(*[("x",)] * width)
        for _ in range(4):
            program.ep(*[("x",)] * 4)
    elsewhere = 0x600800
    program.org(elsewhere)
    program.plain_eps(3, widest=1)
    trace = []
    ranges = []
    packets = 0
    for _ in range(passes):
        for index, (widths, iterations, last, named) in enumerate(LOOP_BODIES):
            start, body = starts[index]
            count = (last - 1) * len(widths) + named
            trace += sync_packet(start) + loop_packet(len(widths), iterations, 0, start + 16)
            trace += location_packet(count) + exception_packet(elsewhere) + location_packet(2)
            ranges.append((start, 6 + sum(widths), LOOP))
            ranges += [(body, sum(widths), LOOP)] * (last - 2)
            ranges += [(body, sum(widths[:named - 1]), EXCEPTION), (elsewhere, 1, SYNC)]
            packets += 2 + count - 1 + 1
    return trace + sync_packet(starts[0][0]), ranges, packets


def scenario_replace_after_stall(program, passes):
    # The packet at 0x8045f4, named by a location of 1 behind an atoms packet, runs into line
    # 0x8046, which is never needed. The stream starts off the read grid, so the read that holds
    # the named packet runs over the line's end. The exception's vector is cached from the first
    # pass, and a location of 5 ends execution with the last instruction of the vector's line.
    program.org(0x8045C4)
    while program.cursor < 0x8045F0:
        program.ep(("x",))
    program.ep(("b", 0x804400, 2))
    program.ep(*[("x",)] * 4)
    program.plain_eps(2, widest=1)
    program.org(0x80A0B0)
    for width in (8, 4, 4, 4):
        program.ep(*[("x",)] * width)
    for _ in range(3):
        program.ep(*[("x",)] * 4)
    program.org(0x80B000)
    program.plain_eps(3, widest=1)
    trace = []
    ranges = []
    for _ in range(passes):
        trace += sync_packet(0x8045C4) + atoms_packet(0) + location_packet(1) + exception_packet(0x80A0B0)
        trace += location_packet(5) + exception_packet(0x80B000) + location_packet(2)
        ranges += [(0x8045C4, 12, EXCEPTION), (0x80A0B0, 20, EXCEPTION), (0x80B000, 1, SYNC)]
    return trace + sync_packet(0x8045C4), ranges, 17 * passes


def scenario_named_vector_packet(program, passes):
    # A location of 1 right behind an exception names the vector's first packet, so nothing
    # runs at the vector and its line is never needed. The last pass leaves it by a sync.
    program.org(0x90000)
    program.plain_eps(4, widest=1)
    for address in (0x90400, 0x90800):
        program.org(address)
        program.plain_eps(3, widest=2)
    trace = []
    ranges = []
    for number in range(passes):
        leave = sync_packet(0x90800) if number == passes - 1 else exception_packet(0x90800)
        trace += sync_packet(0x90000) + location_packet(3) + exception_packet(0x90400) + location_packet(1)
        trace += leave + location_packet(2)
        ranges += [(0x90000, 2, EXCEPTION)]
        ranges += [(0x90800, program_width(program, 0x90800), SYNC)]
    return trace + sync_packet(0x90000), ranges, 3 * passes


def leave_for(program, elsewhere):
    """One-instruction packets elsewhere, and the trace that leaves for them by an exception and
    names their second packet, so that the next sync ends a range of one instruction there."""
    program.org(elsewhere)
    program.plain_eps(3, widest=1)
    return exception_packet(elsewhere) + location_packet(2), (elsewhere, 1, SYNC)


# named_after_used_packet: each variant in a region of its own, so that each names a line of
# its own. Seven one-instruction packets from 0xe0, a branch packet as the line's last
# instruction at 0xfc, one-instruction packets from 0x100 (the next line), and four
# one-instruction packets each at 0x2000 (the vector) and 0x2400 (the branch's target).
USED_PACKET_VARIANTS = [
    # (region, branch, trace packet that the branch uses, location, line cached beforehand)
    (0x00900000, "direct", atoms_packet(0), 1, False),
    (0x00904000, "direct", atoms_packet(0), 1, True),
    (0x00908000, "direct", atoms_packet(1), 1, False),
    (0x0090C000, "indirect", None, 1, False),
    (0x00910000, "direct", atoms_packet(0), 2, False),
]


def used_packet_region(program, region, branch):
    program.org(region + 0xE0)
    program.plain_eps(7, widest=1)
    if branch == "direct":
        program.ep(("b", region + 0x2400, 1))
    else:
        program.ep(("ib",))
    program.plain_eps(8, widest=1)
    for address in (region + 0x2000, region + 0x2400):
        program.org(address)
        program.plain_eps(4, widest=1)


def used_packet_trace(region, use, location, elsewhere_trace):
    """The trace of one variant and the index, within it, of the location behind the used packet."""
    use = use if use is not None else target_packet(region + 0x2400)
    trace = sync_packet(region + 0xE0) + use
    at_location = len(trace)
    trace += location_packet(location) + exception_packet(region + 0x2000) + location_packet(2) + elsewhere_trace
    return trace, at_location


def scenario_named_after_used_packet(program, passes):
    # A location right behind the trace packet that the packet at the line's last instruction
    # uses up. A location of 1 names the first packet of the next line, which never runs, so
    # that line is never needed: behind an atom of 0 (the branch not taken), with the first
    # line cached by an earlier visit that left it elsewhere, behind an atom of 1 (the named
    # packet is the branch's first delay slot, and the branch is dropped), and behind an
    # indirect branch's target packet. A location of 2 comes last, and there the packet at
    # 0x100 runs and its line is needed.
    for region, branch, _, _, _ in USED_PACKET_VARIANTS:
        used_packet_region(program, region, branch)
    elsewhere = 0x00914000
    away, away_range = leave_for(program, elsewhere)
    trace = []
    ranges = []
    packets = 0
    for number in range(passes):
        for region, _, use, location, cached in USED_PACKET_VARIANTS:
            if cached and number == 0:
                # the first line alone: three packets, and the fourth named
                trace += sync_packet(region + 0xE0) + location_packet(4) + away
                ranges += [(region + 0xE0, 3, EXCEPTION), away_range]
                packets += 4
            part, _ = used_packet_trace(region, use, location, away)
            trace += part
            ranges += [(region + 0xE0, 7 + location, EXCEPTION), (region + 0x2000, 1, EXCEPTION), away_range]
            packets += 7 + location + 2
    return trace + sync_packet(USED_PACKET_VARIANTS[0][0] + 0xE0), ranges, packets


def scenario_named_after_used_packet_pause(program, passes):
    # The first variant of named_after_used_packet with the trace paused in the first pass just
    # before the location, so that the tracking reaches the line's end long before the
    # location is known.
    region, branch, use, location, _ = USED_PACKET_VARIANTS[0]
    used_packet_region(program, region, branch)
    away, away_range = leave_for(program, 0x00914000)
    trace = []
    ranges = []
    pause_index = None
    for _ in range(passes):
        part, at_location = used_packet_trace(region, use, location, away)
        if pause_index is None:
            pause_index = len(trace) + at_location
        trace += part
        ranges += [(region + 0xE0, 8, EXCEPTION), (region + 0x2000, 1, EXCEPTION), away_range]
    return trace + sync_packet(region + 0xE0), ranges, 10 * passes, pause_index


def scenario_named_at_start_sync(program, passes):
    # A location of 1 right behind the sync that starts the tracking names the first packet
    # at the sync's address, so its line 0x6010 is never needed. In the first pass the
    # exception behind the location comes 60 cycles late. Later passes start at the same
    # address with a sync behind a location, with the whole trace ahead.
    program.org(0x00601040)
    program.plain_eps(6, widest=1)
    program.org(0x00602000)
    program.plain_eps(4, widest=1)
    away, away_range = leave_for(program, 0x00603000)
    trace = []
    ranges = []
    for _ in range(passes):
        trace += sync_packet(0x00601040) + location_packet(1) + exception_packet(0x00602000) + location_packet(2)
        trace += away
        ranges += [(0x00602000, 1, EXCEPTION), away_range]
    return trace + sync_packet(0x00601040), ranges, 2 * passes, 3


def scenario_named_vector_after_atoms(program, passes):
    # A location of 1 behind an atom of 1 drops the branch at 0x640000, and the exception
    # behind it leads to 0x641000, whose first packet a second location of 1 names at once.
    # The vector's line 0x6410 is never needed, and the branch's target line 0x6424 neither.
    program.org(0x00640000)
    program.ep(("b", 0x00642400, 1))
    program.plain_eps(6, widest=1)
    program.org(0x00641000)
    program.plain_eps(4, widest=1)
    for address in (0x00642000, 0x00642400):
        program.org(address)
        program.plain_eps(4, widest=1)
    away, away_range = leave_for(program, 0x00643000)
    trace = []
    ranges = []
    for _ in range(passes):
        trace += sync_packet(0x00640000) + atoms_packet(1) + location_packet(1) + exception_packet(0x00641000)
        trace += location_packet(1) + exception_packet(0x00642000) + location_packet(2) + away
        ranges += [(0x00640000, 1, EXCEPTION), (0x00642000, 1, EXCEPTION), away_range]
    return trace + sync_packet(0x00640000), ranges, 3 * passes


def scenario_named_vector_after_loop(program, passes):
    # A location of 1 behind a loop packet names the loop body's first packet, and the
    # exception behind it leads to 0x31000, whose first packet a second location of 1 names
    # at once. The vector's line 0x310 is never needed.
    program.org(0x00030000)
    program.ep(("nop", 5))
    program.ep(("x",), ("sp",))
    for width in (2, 1, 3, 1, 1, 1, 1):
        program.ep(*[("x",)] * width)
    program.org(0x00031000)
    program.plain_eps(3, widest=1)
    program.org(0x00032000)
    program.plain_eps(4, widest=1)
    away, away_range = leave_for(program, 0x00033000)
    trace = []
    ranges = []
    for _ in range(passes):
        trace += sync_packet(0x00030000) + loop_packet(3, 5, 0, 0x00030004) + location_packet(1)
        trace += exception_packet(0x00031000) + location_packet(1) + exception_packet(0x00032000)
        trace += location_packet(2) + away
        ranges += [(0x00030000, 3, EXCEPTION), (0x00032000, 1, EXCEPTION), away_range]
    return trace + sync_packet(0x00030000), ranges, 4 * passes


def scenario_named_vector_late_exception(program, passes):
    # An exception to 0x701040 whose first packet a location of 1 names, with the exception
    # behind that location late in the first pass. A first visit caches line 0x7000 and
    # leaves it elsewhere, so the vector's read is the only one that misses. The vector's
    # line 0x7010 is never needed. The pause starts when the trace reaches the exception,
    # while the tracking still waits for the first visit's two fills, so it lasts 200
    # cycles: the exception then comes well after the decoder stands at the vector.
    program.org(0x00700000)
    program.plain_eps(6, widest=1)
    program.org(0x00701040)
    program.plain_eps(4, widest=1)
    program.org(0x00702000)
    program.plain_eps(4, widest=1)
    away, away_range = leave_for(program, 0x00703000)
    trace = sync_packet(0x00700000) + location_packet(6) + away
    ranges = [(0x00700000, 5, EXCEPTION), away_range]
    pause_index = None
    for _ in range(passes):
        trace += sync_packet(0x00700000) + location_packet(3) + exception_packet(0x00701040) + location_packet(1)
        if pause_index is None:
            pause_index = len(trace)
        trace += exception_packet(0x00702000) + location_packet(2) + away
        ranges += [(0x00700000, 2, EXCEPTION), (0x00702000, 1, EXCEPTION), away_range]
    return trace + sync_packet(0x00700000), ranges, 6 + 4 * passes, pause_index


# named_other_at_sync and named_other_at_vector: a location of 1 names the first packet at a
# sync address or vector whose line is not cached, and the packet behind the location is
# neither an exception nor a sync. That packet is unexpected and is found at the named
# packet, so only the error mark is written, and the next sync packet starts the tracking
# again. Each variant stands in a region of its own, so that no named line is cached.
OTHER_BEHIND_LOCATION = [
    # (kind, the packet behind the location of 1, given the named packet's address)
    ("type_7", lambda named: [0x70000000]),
    ("atoms_zero", lambda named: [2 << 28]),
    ("loop_body_zero", lambda named: loop_packet(0, 1, 0, named)),
    ("location_zero", lambda named: location_packet(0)),
    ("atoms", lambda named: atoms_packet(1)),
    ("target", lambda named: target_packet(named)),
    ("location_3", lambda named: location_packet(3)),
]


def waits_for_atom(program, address):
    """A predicated branch for which no atom comes, so that the tracking stays at address."""
    program.org(address)
    program.ep(("b", address + 0x400, 1))
    program.plain_eps(3, widest=1)
    program.org(address + 0x400)
    program.plain_eps(3, widest=1)


def scenario_named_other_at_sync(variants=OTHER_BEHIND_LOCATION):
    # The sync packet that starts the tracking (the tracking off) names its first packet, at
    # 0x40 in a line of its own, by a location of 1, and an unexpected packet follows. The sync
    # at 0x2000 behind it starts the tracking again, and a location of 3 and an exception lead
    # to a vector whose branch waits for an atom. The next variant's sync comes there without
    # a location, so it is unexpected: only its error mark is written, and it starts the
    # tracking, again with the tracking off. The last variant leaves by an exception instead.
    def scenario(program, passes):
        elsewhere = 0x00660000
        waits_for_atom(program, elsewhere)
        away, away_range = leave_for(program, 0x00664000)
        trace = []
        ranges = []
        packets = 0
        for _ in range(passes):
            for index, (_, behind) in enumerate(variants):
                region = 0x00640000 + 0x4000 * index
                if not program.slots.get(region + 0x40):
                    program.org(region + 0x40)
                    program.plain_eps(6, widest=1)
                    program.org(region + 0x2000)
                    program.plain_eps(4, widest=1)
                last = index == len(variants) - 1
                trace += sync_packet(region + 0x40) + location_packet(1) + behind(region + 0x40)
                trace += sync_packet(region + 0x2000) + location_packet(3)
                trace += away if last else exception_packet(elsewhere)
                ranges += [None, (region + 0x2000, 2, EXCEPTION)] + ([away_range] if last else [None])
                packets += 3 if last else 2
        return trace + sync_packet(0x00640040), ranges, packets
    return scenario


def scenario_named_other_at_vector(variants=OTHER_BEHIND_LOCATION):
    # A location of 2 and an exception to 0x40 in a line of its own, and a location of 1 right
    # behind the exception names the vector's first packet, with an unexpected packet behind
    # it. The next variant's sync packet, at 0x2000 in a line of its own, starts the tracking
    # again. Whether the block reads the named packet before it finds the unexpected packet
    # is free, and the model allows that line. The last variant's sync is followed by a
    # location of 3 and an exception.
    def scenario(program, passes):
        away, away_range = leave_for(program, 0x00674000)
        trace = []
        ranges = []
        packets = 0
        for _ in range(passes):
            start = 0x00653000
            for index, (_, behind) in enumerate(variants):
                vector = 0x00650040 + 0x4000 * index
                if not program.slots.get(vector):
                    program.org(start)
                    program.plain_eps(4, widest=1)
                    program.org(vector)
                    program.plain_eps(6, widest=1)
                trace += sync_packet(start) + location_packet(2) + exception_packet(vector)
                trace += location_packet(1) + behind(vector)
                ranges += [(start, 1, EXCEPTION), None]
                packets += 1
                start = vector - 0x40 + 0x2000
            if not program.slots.get(start):
                program.org(start)
                program.plain_eps(4, widest=1)
            trace += sync_packet(start) + location_packet(3) + away
            ranges += [(start, 2, EXCEPTION), away_range]
            packets += 3
        return trace + sync_packet(0x00653000), ranges, packets
    return scenario


# named_late_location: a location of 1 right behind the atoms or indirect-target packet that
# the packet at 0xf0 uses up arrives after the tracking has reached the named packet, which
# starts in line 0x..00, cached by an earlier visit, and ends at 0x100 in the next line. The
# named packet never runs, so that line is never needed.
LATE_LOCATION_VARIANTS = [
    # (branch, trace packet that the branch uses, the branch packet's width, the named packet's width)
    ("direct", atoms_packet(0), 2, 3),
    ("direct", atoms_packet(1), 2, 3),
    ("indirect", None, 2, 3),
    ("direct", atoms_packet(0), 3, 2),
    ("direct", atoms_packet(0), 1, 4),
]
# Idle words in front of the location, about 180 core cycles at the trace port. The tracking
# may still wait for the visit's fills when the trace reaches them, and with 56 (about 60
# cycles) the location arrived before the tracking reached the named packet.
LATE_LOCATION_IDLES = 160


def late_location_region(program, region, branch, branch_width, named_width):
    program.org(region + 0xC0)
    program.plain_eps(12, widest=1)
    first = ("b", region + 0x2400, 1) if branch == "direct" else ("ib",)
    program.ep(first, *[("x",)] * (branch_width - 1))
    program.ep(*[("x",)] * named_width)
    program.plain_eps(4, widest=1)
    for address in (region + 0x2000, region + 0x2400):
        program.org(address)
        program.plain_eps(4, widest=1)


def scenario_named_late_location(variants=LATE_LOCATION_VARIANTS, idles=LATE_LOCATION_IDLES, pause=False,
                                  location_first=False):
    # Each variant in a region of its own: a visit that runs the packet at 0xc0 caches line
    # 0x..00, then a sync at 0xc0 and the trace packet that the packet at 0xf0 uses. Idle words
    # (or the pause, marked at the location) hold the location back until the tracking stands
    # at the named packet. The exception behind it leads to 0x2000. With location_first the
    # location comes right behind the used trace packet, and the idle words or the pause
    # hold back the exception instead.
    def scenario(program, passes):
        away, away_range = leave_for(program, 0x00a30000)
        trace = []
        ranges = []
        packets = 0
        pause_index = None
        for _ in range(passes):
            for index, (branch, use, branch_width, named_width) in enumerate(variants):
                region = 0x00a10000 + 0x4000 * index
                if not program.slots.get(region + 0xC0):
                    late_location_region(program, region, branch, branch_width, named_width)
                    trace += sync_packet(region + 0xC0) + location_packet(2) + away
                    ranges += [(region + 0xC0, 1, EXCEPTION), away_range]
                    packets += 2
                use = use if use is not None else target_packet(region + 0x2400)
                trace += sync_packet(region + 0xC0) + use
                if location_first:
                    trace += location_packet(1)
                trace += [0] * idles
                if pause and pause_index is None:
                    pause_index = len(trace)
                if not location_first:
                    trace += location_packet(1)
                trace += exception_packet(region + 0x2000) + location_packet(2) + away
                ranges += [(region + 0xC0, 12 + branch_width, EXCEPTION), (region + 0x2000, 1, EXCEPTION),
                           away_range]
                packets += 13 + 1 + 1
        result = (trace + sync_packet(0x00a100C0), ranges, packets)
        return result + (pause_index,) if pause else result
    return scenario



def scenario_named_other_after_loop(program, passes):
    # A location of 1 behind a loop packet switches to the exception's vector at the SPLOOP
    # packet, with the exception used early, and a second location of 1 behind it names the
    # vector's first packet, with a word of type 7 behind that location. The error mark
    # alone, and the next sync starts the tracking at 0x32000.
    program.org(0x00030000)
    program.ep(("nop", 5))
    program.ep(("x",), ("sp",))
    for width in (2, 1, 3, 1, 1, 1, 1):
        program.ep(*[("x",)] * width)
    program.org(0x00031000)
    program.plain_eps(3, widest=1)
    program.org(0x00032000)
    program.plain_eps(4, widest=1)
    away, away_range = leave_for(program, 0x00033000)
    trace = []
    ranges = []
    for _ in range(passes):
        trace += sync_packet(0x00030000) + loop_packet(3, 5, 0, 0x00030004) + location_packet(1)
        trace += exception_packet(0x00031000) + location_packet(1) + [0x70000000]
        trace += sync_packet(0x00032000) + location_packet(2) + away
        ranges += [(0x00030000, 3, EXCEPTION), None, (0x00032000, 1, EXCEPTION), away_range]
    return trace + sync_packet(0x00030000), ranges, 5 * passes

def program_width(program, address):
    """Instructions of the packet placed at address."""
    index = program.packets.index(address)
    return (program.packets[index + 1] - address) // 4


# random programs

class Walk(Oracle):
    """Random outcomes for a random program, with exceptions, syncs and injected errors as asked."""

    def __init__(self, rng, layout, budget, exception_gap=None, sync_gap=None, error_kinds=None,
                 loop_limit=6, passes=1, loop_clearance=None):
        super().__init__(rng)
        self.layout = layout
        self.budget = budget
        self.exception_gap = exception_gap
        self.sync_gap = sync_gap
        self.error_kinds = list(error_kinds or [])
        self.loop_limit = loop_limit
        self.next_exception = self._gap(exception_gap)
        self.next_sync = self._gap(sync_gap)
        self.returns = []
        self.in_handler = False
        self.syncs_used = set()
        self.error_wait = None
        self.error_hold = 0
        self.loop_clearance = loop_clearance
        self.since_loop = 0

    def _gap(self, gap):
        return None if gap is None else self.rng.randint(gap // 2, gap * 3 // 2)

    def _quiet(self, dsp):
        return not dsp.in_flight and dsp.loop is None

    def before(self, dsp):
        count = dsp.executed
        pc = dsp.pc
        safe = pc in self.layout["safe"]
        self.since_loop = 0 if dsp.loop is not None else self.since_loop + 1
        if not dsp.tracking:
            if self.error_wait is not None and count >= self.error_wait and self._quiet(dsp) and safe:
                self.error_wait = None
                self.syncs_used.add(pc)
                return ("sync", pc)
            return None
        if dsp.range_last is None:
            return None
        if count >= self.budget and safe:
            return ("stop", self.layout["entry"])
        if (self.error_kinds and self.error_kinds[0] == "location_then_atoms" and count >= self.error_hold
                and self.rng.random() < 0.1):
            self.error_kinds.pop(0)
            self.error_wait = count + self.rng.randint(10, 30)
            return ("bad_location", (2 << 28) | (1 << 23) | self.rng.getrandbits(1))
        if self.sync_gap and count >= self.next_sync and self._quiet(dsp) and safe and pc not in self.syncs_used:
            self.next_sync = count + self._gap(self.sync_gap)
            self.syncs_used.add(pc)
            return ("sync", pc)
        clear = self.loop_clearance is None or self.since_loop > self.loop_clearance
        if (self.exception_gap and count >= self.next_exception and not self.in_handler
                and pc not in self.layout["handler_code"] and clear):
            self.next_exception = count + self._gap(self.exception_gap)
            self.returns.append(pc)
            self.in_handler = True
            return ("exception", self.rng.choice(self.layout["vectors"]))
        return None

    def atom(self, dsp, packet):
        bias = self.layout["bias"].get(packet.address, 0.5)
        return self.rng.random() < bias

    def indirect(self, dsp, packet):
        if packet.address in self.layout["handler_returns"] and self.in_handler:
            self.in_handler = False
            return self.returns.pop()
        return self.rng.choice(self.layout["targets"])

    def loop(self, dsp, packet):
        body = self.layout["loops"][packet.address]
        iterations = self.rng.randint(1, self.loop_limit)
        early = self.rng.randint(1, iterations) if self.rng.random() < 0.3 else 0
        if self.rng.random() < 0.1:
            early = iterations + self.rng.randint(0, 3)
        return body, iterations, early

    def unexpected(self, dsp, event, packet):
        if not self.error_kinds or self.error_wait is not None or dsp.executed < self.error_hold:
            return None
        kind = self.error_kinds[0]
        words = None
        rng = self.rng
        if kind == "indirect_for_atom" and event == "atom":
            words = [3 << 28, self.layout["entry"]]
        elif kind == "atoms_for_indirect" and event == "indirect":
            words = [(2 << 28) | (1 << 23) | 1]
        elif kind == "loop_address" and event == "loop":
            body = self.layout["loops"][packet.address]
            words = [(4 << 28) | (body << 24) | (2 << 12), packet.address + 4]
        elif kind == "location_early":
            words = [(5 << 28) | (dsp.since_use + 1 + rng.randint(1, 6)), 6 << 28, self.layout["vectors"][0]]
        if words is None:
            return None
        self.error_kinds.pop(0)
        self.error_wait = dsp.executed + rng.randint(10, 30)
        return words

    def unusable(self, dsp):
        if not self.error_kinds or self.error_wait is not None or dsp.executed < self.error_hold:
            return None
        kind = self.error_kinds[0]
        rng = self.rng
        if kind not in UNUSABLE_KINDS or rng.random() < 0.5:
            return None
        if kind == "sync_alone":
            if not self._quiet(dsp):
                return None
            self.error_kinds.pop(0)
            self.error_hold = dsp.executed + rng.randint(10, 30)
            return [1 << 28, dsp.pc]
        if kind == "exception_alone":
            words = [6 << 28, self.layout["vectors"][0]]
        elif kind == "bad_type":
            words = [(rng.randint(7, 15) << 28) | rng.getrandbits(28), 0, 0]
        elif kind == "atoms_zero":
            words = [(2 << 28) | rng.getrandbits(23)]
        elif kind == "atoms_over":
            words = [(2 << 28) | (rng.randint(24, 31) << 23) | rng.getrandbits(23)]
        elif kind == "loop_body_zero":
            words = [(4 << 28) | (0 << 24) | (3 << 12), dsp.pc]
        elif kind == "loop_body_over":
            words = [(4 << 28) | (15 << 24) | (3 << 12), dsp.pc]
        elif kind == "loop_iterations_zero":
            words = [(4 << 28) | (rng.randint(1, 14) << 24) | 1, dsp.pc]
        else:
            words = [5 << 28, 6 << 28, self.layout["vectors"][0]]
        self.error_kinds.pop(0)
        self.error_wait = dsp.executed + rng.randint(10, 30)
        return words


def random_program(rng, base, blocks, sploops=True, loopbacks=True, calls=True, handlers=2,
                   delay_branches=0.05, delay_returns=0.0, width=6, weights=None):
    program = Program(base, rng)
    layout = dict(safe=set(), targets=[], vectors=[], handler_returns=set(), handler_code=set(),
                  loops={}, bias={})
    program.org(base)
    layout["entry"] = program.ep(("x",), ("x",), name="entry")
    program.plain_eps(3, widest=width)
    names = [f"block_{i}" for i in range(blocks)]
    program.ep(("b", names[0]))
    program.ep(("nop", 5))

    kinds = ["straight", "jump", "jump", "jump"]
    if loopbacks:
        kinds += ["loopback"]
    if sploops:
        kinds += ["sploop"]
    if calls:
        kinds += ["return"]
    for kind, count in (weights or {}).items():
        kinds += [kind] * count
    for index, name in enumerate(names):
        kind = rng.choice(kinds)
        if rng.random() < 0.15:
            program.org(program.cursor + 4 * rng.randint(1, 40))
        start = program.label(name)
        layout["targets"].append(start)
        layout["safe"].add(start)
        if kind == "sploop":
            # preamble of six cycles without a branch, the SPLOOP packet and a body without one
            for _ in range(6):
                layout["safe"].add(program.ep(*[("x",)] * rng.randint(1, width)))
            width_before = rng.randint(0, 3)
            where = program.ep(*([("x",)] * width_before + [("sp",)] + [("x",)] * rng.randint(0, 2)))
            body = rng.randint(1, 14)
            layout["loops"][where] = body
            for _ in range(body):
                if rng.random() < 0.2:
                    program.ep(("x",), ("nop", rng.randint(1, 4)))
                else:
                    program.ep(*[("x",)] * rng.randint(1, width))
            for _ in range(2):
                layout["safe"].add(program.ep(*[("x",)] * rng.randint(1, width)))
            continue
        for _ in range(rng.randint(1, 6)):
            if rng.random() < 0.15:
                layout["safe"].add(program.ep(("x",), ("nop", rng.randint(0, 4))))
            else:
                size = rng.randint(1, width) if rng.random() < 0.9 else 8
                layout["safe"].add(program.ep(*[("x",)] * size))
        if kind == "straight":
            continue
        if kind == "jump":
            target = names[rng.randrange(blocks)]
            creg = rng.choice([0, 0, rng.randint(1, 7)])
            pre = [("x",)] * rng.randint(0, 3)
            extra = [("b", names[rng.randrange(blocks)])] if rng.random() < 0.1 else []
            where = program.ep(*(pre + [("b", target, creg)] + extra))
            if creg:
                layout["bias"][where] = 0.6
        elif kind == "loopback":
            where = program.ep(("x",), ("b", name, rng.randint(1, 7)))
            layout["bias"][where] = 0.7
        else:
            creg = rng.choice([0, 0, rng.randint(1, 7)])
            where = program.ep(*([("x",)] * rng.randint(0, 2) + [("ib", creg)]))
        # delay slots
        if rng.random() < 0.5:
            program.ep(("nop", 5))
        else:
            cycles = 0
            while cycles < 5:
                if rng.random() < delay_branches:
                    if delay_returns and rng.random() < delay_returns:
                        program.ep(("ib", rng.randint(1, 7)))
                    else:
                        program.ep(("b", names[rng.randrange(blocks)], rng.randint(1, 7)))
                    cycles += 1
                elif rng.random() < 0.3:
                    count = rng.randint(1, 5 - cycles)
                    program.ep(("nop", count))
                    cycles += count
                else:
                    program.ep(*[("x",)] * rng.randint(1, width))
                    cycles += 1

    # exception handlers
    for index in range(handlers):
        program.org((program.cursor + 31) & ~31)
        vector = program.label(f"handler_{index}")
        layout["vectors"].append(vector)
        first = program.cursor
        program.plain_eps(rng.randint(1, 4), widest=width)
        where = program.ep(("ib",))
        layout["handler_returns"].add(where)
        program.ep(("nop", 5))
        layout["handler_code"].update(range(first, program.cursor, 4))

    # catch anything that falls off the end
    program.ep(("x",), name="catch")
    program.ep(("b", "entry"))
    program.ep(("nop", 5))
    program.plain_eps(8, widest=1)
    program.ep(("b", "entry"))
    program.ep(("nop", 5))
    program.plain_eps(8, widest=1)
    return program, layout


def run_random(name, seed, blocks, budget, passes=1, flags=0, program_options=None, walk_options=None,
               note=""):
    tries = 0
    while True:
        attempt = seed * 1000 + tries
        tries += 1
        if tries > 200:
            raise RuntimeError(f"{name}: no usable seed")
        rng = random.Random(attempt)
        program, layout = random_program(rng, 0x1000 + 0x100 * (seed % 8), blocks, **(program_options or {}))
        image = program.words()
        if len(image) > 4096:
            continue
        trace = []
        dsp = None
        try:
            # every pass repeats the first one exactly, so the later passes run on hits
            for _ in range(passes):
                walk = Walk(random.Random(attempt + 7), layout, budget, **(walk_options or {}))
                part = Dsp(image, program.base, walk, random.Random(attempt + 11), idle_rate=0.03)
                words = part.run(layout["entry"])
                if dsp is None:
                    dsp = part
                    trace = words
                else:
                    if words[:2] != trace[:2]:
                        raise AssertionError("passes differ")
                    trace += words[2:]
                    dsp.ranges += part.ranges
                    dsp.tracked += part.tracked
                    dsp.errors += part.errors
            if walk_options and walk_options.get("error_kinds") and walk.error_kinds:
                raise Rejected("not every error kind found its event")
            boundary = (None, SYNC) if passes > 1 else None
            write_case(name, (program.base, image), trace, dsp, flags=flags, boundary=boundary,
                       passes=passes, note=note)
            return
        except Rejected:
            continue


# rate rows: one event of a row of the specification's decode-cost table in every turn

ROW_TURNS = 8


def row_scenario(event, spacing=0x200):
    """Turns of 10 to 15 ordinary packets, each ending in the row's event, which leads on to
    the next turn. The last turn leads to the epilogue."""
    def scenario(program, oracle):
        for turn in range(ROW_TURNS):
            start = program.base + 0x400 + turn * spacing
            program.org(start)
            if turn == 0:
                program.label("scenario")
            program.label(f"turn_{turn}")
            program.plain_eps(10 + (turn * 3) % 6, widest=3)
            following = f"turn_{turn + 1}" if turn + 1 < ROW_TURNS else "epilogue"
            event(program, oracle, turn, start, following)
    return scenario


def pad_to(program, start, slot):
    """One-instruction packets up to the given slot of a read of eight from `start`."""
    while (program.cursor - start) // 4 % 8 != slot:
        program.ep(("x",))


def exception_at(program, oracle, count, following):
    """Ordinary packets up to the count-th, which the exception replaces."""
    program.plain_eps(count - 1, widest=2)
    named = program.ep(("x",))
    program.plain_eps(3, widest=2)
    oracle.set_exception(named, 1, following, None)


def own_packet(kind, cycles, place="straight"):
    # The branch and its NOP in one packet of `cycles` cycles, in straight code, as the first
    # packet at a branch target, or as the last packet of a line.
    def event(program, oracle, turn, start, following):
        if place == "target":
            program.ep(("b", f"own_{turn}"))
            program.ep(("nop", 5))
            program.org(start + 0x100)
            program.label(f"own_{turn}")
        elif place == "line_end":
            while program.cursor < start + 0xF4:
                program.ep(("x",))
        if kind == "direct":
            program.ep(("x",), ("b", following), ("nop", cycles))
        elif kind == "predicated":
            where = program.ep(("b", following, 2), ("nop", cycles))
            oracle.set_atoms(where, [1])
        else:
            where = program.ep(("x",), ("ib",), ("nop", cycles))
            oracle.set_target(where, [following])
    return event


def location_behind_use(use):
    # a location of 1 right behind the trace packet that the last packet took
    def event(program, oracle, turn, start, following):
        if use == "not_taken":
            where = program.ep(("x",), ("b", f"turn_{turn}", 1))
            oracle.set_atoms(where, [0])
        elif use == "taken":
            where = program.ep(("b", f"turn_{turn}", 4))
            oracle.set_atoms(where, [1])
        elif use == "target":
            where = program.ep(("x",), ("ib",))
            oracle.set_target(where, [f"turn_{turn}"])
        else:
            # a loop packet, and a vector whose first packet takes an atoms packet
            where = program.ep(("x",), ("sp",))
            oracle.loops[where] = (3, 4, 0)
            program.plain_eps(3, widest=2)
            oracle.set_exception(where + 8, 1, f"vector_{turn}", None)
            program.org(start + 0x180)
            vector = program.ep(("b", f"turn_{turn}", 6), name=f"vector_{turn}")
            oracle.set_atoms(vector, [0])
            program.plain_eps(2, widest=2)
            program.ep(("b", following))
            program.ep(("nop", 5))
            return
        exception_at(program, oracle, 1, following)
    return event


def location_behind_pair(count, flight=False, nop_after=False):
    # A predicated indirect branch takes its atom and its target in one cycle. Where the
    # location drops the branch, its target is the turn's own start, a cached line.
    def event(program, oracle, turn, start, following):
        if flight:
            program.ep(("b", f"turn_{turn}"))
        target = f"target_{turn}" if nop_after else f"turn_{turn}"
        where = program.ep(("ib", 5))
        oracle.set_atoms(where, [1])
        oracle.set_target(where, [target])
        if nop_after:
            program.ep(("nop", 5))
            program.org(start + 0x180)
            program.label(target)
            exception_at(program, oracle, count - 1, following)
        else:
            exception_at(program, oracle, count, following)
    return event


def chain_pair(offset):
    # Two branches take effect one cycle apart, and the read of the second target runs from
    # `offset` in its line into a line off the path, so it brings fewer than eight instructions.
    def event(program, oracle, turn, start, following):
        program.ep(("b", f"first_{turn}"))
        program.ep(("b", f"second_{turn}"))
        program.plain_eps(4, widest=1)
        program.org(start + 0x100)
        program.ep(("x",), name=f"first_{turn}")
        program.org(start + 0x100 + offset)
        program.ep(("b", following), name=f"second_{turn}")
        program.ep(("nop", 5))
    return event


def chain_run(count):
    # `count` one-instruction branches in a row, so their effects fall one cycle apart. Every
    # target is the last instruction of its line, and the line after it is off the path.
    def event(program, oracle, turn, start, following):
        for index in range(count):
            program.ep(("b", f"link_{turn}_{index}"))
        program.plain_eps(6 - count, widest=1)
        for index in range(count - 1):
            program.org(start + 0x200 * (index + 1) + 0xFC)
            program.ep(("x",), name=f"link_{turn}_{index}")
        program.org(start + 0x200 * count + 0xF8)
        program.ep(("b", following), name=f"link_{turn}_{count - 1}")
        program.ep(("nop", 5))
    return event


def second_branch(variant):
    # A predicated branch that is not taken and a direct branch behind it, in one read
    def event(program, oracle, turn, start, following):
        pad_to(program, start, 0)
        if variant == "flight":
            program.ep(("b", f"flight_{turn}"))
        if variant.startswith("third"):
            where = program.ep(("b", f"turn_{turn}", 2))
            oracle.set_atoms(where, [0])
        where = program.ep(("b", f"turn_{turn}", 1))
        oracle.set_atoms(where, [0])
        program.ep(("b", following))
        if variant.startswith("nop"):
            program.ep(("nop", int(variant[3:])))
            program.plain_eps(5 - int(variant[3:]), widest=1)
        elif variant == "third":
            program.ep(("nop", 5))
        elif variant == "flight":
            program.plain_eps(3, widest=1)
            program.org(start + 0x180)
            program.ep(("x",), name=f"flight_{turn}")
            program.ep(("x",))
        else:
            program.plain_eps(5, widest=1)
    return event


def beyond_window(slot, count):
    # A predicated branch that is not taken ends a packet of eight, behind another packet of
    # eight that starts at `slot` of its read, and a location of `count` follows its atom.
    def event(program, oracle, turn, start, following):
        pad_to(program, start, slot)
        program.ep(*[("x",)] * 8)
        where = program.ep(*[("x",)] * 7, ("b", f"turn_{turn}", 3))
        oracle.set_atoms(where, [0])
        exception_at(program, oracle, count, following)
    return event


ROW_CASES = {
    "own_packet_straight": (own_packet("direct", 6), 0x200),
    "own_packet_line_end": (own_packet("direct", 6, "line_end"), 0x200),
    "own_packet_target": (own_packet("direct", 6, "target"), 0x200),
    "own_packet_target_indirect": (own_packet("indirect", 6, "target"), 0x200),
    "own_packet_target_nop9": (own_packet("predicated", 9, "target"), 0x200),
    "behind_not_taken": (location_behind_use("not_taken"), 0x200),
    "behind_taken": (location_behind_use("taken"), 0x200),
    "behind_target": (location_behind_use("target"), 0x200),
    "behind_loop": (location_behind_use("loop"), 0x200),
    "pair_location_1": (location_behind_pair(1), 0x200),
    "pair_location_2": (location_behind_pair(2), 0x200),
    "pair_location_3": (location_behind_pair(3), 0x200),
    "pair_location_3_flight": (location_behind_pair(3, flight=True), 0x200),
    "pair_location_3_effect": (location_behind_pair(3, nop_after=True), 0x200),
    "chain_two": (chain_pair(0xF0), 0x400),
    "chain_three": (chain_run(3), 0x1000),
    "chain_six": (chain_run(6), 0x1000),
    "second_branch_delay": (second_branch("delay"), 0x200),
    "second_branch_nop3": (second_branch("nop3"), 0x200),
    "second_branch_nop4": (second_branch("nop4"), 0x200),
    "second_branch_flight": (second_branch("flight"), 0x200),
    "second_branch_third": (second_branch("third"), 0x200),
    "second_branch_third_delay": (second_branch("third_delay"), 0x200),
    "beyond_slot2_location2": (beyond_window(2, 2), 0x200),
    "beyond_slot5_location2": (beyond_window(5, 2), 0x200),
    "beyond_slot3_location1": (beyond_window(3, 1), 0x200),
    "beyond_slot7_location1": (beyond_window(7, 1), 0x200),
}


def row_cases():
    return {name: (lambda name=name, seed=seed: run_script(name, seed, row_scenario(*ROW_CASES[name]), 0x90000))
            for seed, name in enumerate(ROW_CASES, 201)}


# rate rings: loops on cached lines that need no trace packet they must wait for

class RingDsp(Dsp):
    """Follows execution order rule 6 where a location names a branch's target: the branch
    is dropped, so the range that its effect ended runs on to the named packet."""

    def close(self, reason):
        if self.tracking and self.range_last is None and reason in (EXCEPTION, SYNC) and self.ranges:
            self.range_start, self.range_last, _ = self.ranges.pop()
        super().close(reason)


class RingScript(Script):
    """Ends the last turn with a location and a sync to a parking packet, an indirect branch
    whose target never comes, so that the tracking stops there. With `wrong` the location
    is followed by that word instead, which is found at the named packet, and the sync
    comes at the next packet."""

    def __init__(self, rng, program, passes, stop_at, entry, park, wrong=None):
        super().__init__(rng, program, passes, stop_at, entry)
        self.park = park
        self.wrong_word = wrong

    def before(self, dsp):
        if not dsp.tracking:
            return ("stop", self.park)
        action = super().before(dsp)
        if action is not None and action[0] == "stop":
            return ("bad_location", self.wrong_word) if self.wrong_word is not None else ("stop", self.park)
        return action


def run_ring(name, seed, scenario, base, turns=12, dsp_class=Dsp, note=""):
    """Sync at the ring's start, `turns` turns, then the end of the tracking inside the next
    turn. The rate window runs from the record that ends the first turn to the one that
    ends the last, so it covers whole turns on cached lines."""
    rng = random.Random(seed)
    program = Program(base, rng)
    ring = scenario(program)
    oracle = RingScript(rng, program, turns, program.address(ring["stop"]), program.address(ring["entry"]),
                        program.address("park"), ring.get("wrong"))
    for outcome in ring.get("outcomes", ()):
        outcome(oracle)
    oracle.resolve()
    image = program.words()
    dsp = dsp_class(image, base, oracle, rng, idle_rate=0.0)
    trace = dsp.run(program.address(ring["start"]))
    flags = FLAG_RATE | (FLAG_ERRORS if "wrong" in ring else 0)
    write_case(name, (base, image), trace, dsp, flags=flags,
               boundary=(program.address(ring["last"]), ring["reason"]), passes=turns, note=note)


def scenario_rate_h(program):
    # A branch issued in the delay slots of the one before, NOP packets cut by effects, and
    # nine packets a turn, none of them a row of the cost table
    ring = program.base
    program.org(ring + 0x18)
    program.ep(("b", "second"), ("nop", 4), name="first")
    program.ep(("b", "third"), ("nop", 3))
    program.org(ring + 0x128)
    program.ep(("x",), name="second")
    program.ep(("nop", 3), name="second_nop")
    program.org(ring + 0x244)
    program.ep(("x",), name="third")
    program.ep(("nop", 2))
    program.ep(("nop", 4))
    program.ep(("b", "first"))
    program.ep(("nop", 5), name="turn_end")
    program.org(ring + 0x2C0)
    program.ep(("ib",), name="park")
    return dict(start="first", entry="first", stop="second_nop", last="turn_end", reason=BRANCH)


def scenario_rate_i(program):
    # Six branches in a row to T0 to T5, and each Tk branches to T(k+6 mod 12), so one
    # branch issues and one takes effect in every cycle. Each Tk is one instruction at
    # offset 0x40 of a line of its own.
    places = regions(program, program.base + 0x100, 12, 0x100)
    targets = [place + 0x40 for place in places]
    program.org(program.base)
    for index in range(6):
        program.ep(("b", targets[index]), name="chain" if index == 0 else None)
    for index, target in enumerate(targets):
        program.org(target)
        program.ep(("b", targets[(index + 6) % 12]), name=f"target_{index}")
    program.ep(("ib",), name="park")

    # Every packet of the ring starts a range, so a location naming one of them would end an
    # empty range. The last turn ends with an unexpected atoms packet behind the location
    # instead, which writes only the error mark.
    return dict(start="chain", entry="target_0", stop="target_3", last="target_11", reason=BRANCH,
                wrong=(2 << 28) | (1 << 23) | 1)


def scenario_rate_j(named):
    # Twelve ordinary packets, a predicated indirect branch that is taken, five
    # one-instruction delay slots and a location of `named` with an exception back to the
    # start. A location of 6 names the branch's target. With 7, the first delay slot holds
    # a direct branch whose effect, one cycle after the indirect one, falls on the named
    # packet.
    def scenario(program):
        ring = program.base + 0x100
        program.org(ring)
        program.ep(("x",), name="ring")
        program.ep(("x",), ("x",), name="ring_second")
        program.plain_eps(10, widest=3)
        program.ep(("ib", 1), name="indirect")
        for slot in range(1, 6):
            if slot == 1 and named == 7:
                program.ep(("b", "other"), name="slot_1")
            else:
                program.ep(("x",), name=f"slot_{slot}")
        program.org(ring + 0xC0)
        program.ep(("x",), name="target")
        program.ep(("x",))
        program.org(ring + 0xE0)
        program.ep(("x",), name="other")
        program.ep(("ib",), name="park")
        labels = {4: "slot_4", 6: "target", 7: "other"}
        last = {4: "slot_3", 6: "slot_5", 7: "target"}
        outcomes = [lambda oracle: oracle.set_target("indirect", ["target"]),
                    lambda oracle: oracle.set_exception(labels[named], 1, "ring", None)]
        return dict(start="ring", entry="ring", stop="ring_second", last=last[named], reason=EXCEPTION,
                    outcomes=outcomes)
    return scenario


def scenario_rate_random(segments):
    # Random rings with branches in the delay slots of earlier ones and NOP packets of 2 to
    # 5 cycles. The ring is laid out as it runs: each branch opens a segment in a line of
    # its own, which is written from the cycle the branch takes effect. With all branches
    # done and none in flight, a branch back to the start and a NOP 5 close the turn.
    def scenario(program):
        rng = program.rng
        places = regions(program, program.base + 0x100, segments + 1, 0x100)
        names = ["ring"] + [f"segment_{index}" for index in range(1, segments + 1)]
        program.org(places[0] + 4 * rng.randrange(8))
        program.ep(("x",), name="ring")
        program.ep(("x",), name="ring_second")
        cycle = 2
        pending = []
        opened = 1
        while opened <= segments or pending:
            if opened <= segments and len(pending) < 5 and (not pending or rng.random() < 0.45):
                instructions = [("x",)] * rng.randint(0, 2) + [("b", names[opened])]
                if rng.random() < 0.3:
                    instructions.append(("nop", rng.randint(2, 5)))
                pending.append((cycle + 6, opened))
                opened += 1
            elif rng.random() < 0.35:
                instructions = [("x",)] * rng.randint(0, 1) + [("nop", rng.randint(2, 5))]
            else:
                instructions = [("x",)] * rng.randint(1, 3)
            program.ep(*instructions)
            nops = [entry[1] for entry in instructions if entry[0] == "nop"]
            end = cycle + (nops[0] if nops else 1)
            if pending and pending[0][0] <= end:
                cycle, segment = pending.pop(0)
                program.org(places[segment] + 4 * rng.randrange(8))
                program.label(names[segment])
            else:
                cycle = end
            if program.cursor - (program.cursor & ~0xFF) > 0xC0:
                raise Rejected("segment runs too close to its line end")
        program.ep(("b", "ring"))
        program.ep(("nop", 5), name="turn_end")
        program.org(places[0] + 0xE0)
        program.ep(("ib",), name="park")
        return dict(start="ring", entry="ring", stop="ring_second", last="turn_end", reason=BRANCH)
    return scenario


def run_ring_random(name, seed, base, segments):
    for attempt in range(50):
        try:
            run_ring(name, seed + 1000 * attempt, scenario_rate_random(segments), base,
                     note=f"(seed {seed + 1000 * attempt})")
            return
        except Rejected:
            continue
    raise AssertionError(f"{name}: no usable ring in 50 seeds")


def rate_ring_cases():
    return {
        "rate_h_delay_branches": lambda: run_ring("rate_h_delay_branches", 171, scenario_rate_h, 0x01100000),
        "rate_i_target_chain": lambda: run_ring("rate_i_target_chain", 172, scenario_rate_i, 0x01200000),
        "rate_j_location_4": lambda: run_ring("rate_j_location_4", 173, scenario_rate_j(4), 0x01300000),
        "rate_j_location_6": lambda: run_ring("rate_j_location_6", 174, scenario_rate_j(6), 0x01300000,
                                              dsp_class=RingDsp),
        "rate_j_location_7": lambda: run_ring("rate_j_location_7", 175, scenario_rate_j(7), 0x01300000,
                                              dsp_class=RingDsp),
        "rate_ring_a": lambda: run_ring_random("rate_ring_a", 176, 0x01400000, 8),
        "rate_ring_b": lambda: run_ring_random("rate_ring_b", 177, 0x01500000, 10),
        "rate_ring_c": lambda: run_ring_random("rate_ring_c", 178, 0x01600000, 12),
    }


# the case list

ERROR_KINDS = ["indirect_for_atom", "atoms_for_indirect", "loop_address", "exception_alone", "bad_type",
               "atoms_zero", "atoms_over", "loop_body_zero", "loop_body_over", "loop_iterations_zero",
               "location_zero", "location_early", "location_then_atoms", "sync_alone"]
UNUSABLE_KINDS = {"exception_alone", "bad_type", "atoms_zero", "atoms_over", "loop_body_zero", "loop_body_over",
                  "loop_iterations_zero", "location_zero", "sync_alone"}


def build(names):
    cases = {
        "r1_line_end": lambda: run_script("r1_line_end", 101, scenario_r1, 0x1000, passes=2, flags=0),
        "r2_return_end": lambda: run_script("r2_return_end", 102, scenario_r2, 0x2000),
        "r3_lookahead": lambda: run_script("r3_lookahead", 103, scenario_r3, 0x2000),
        "r4_branch_chains": lambda: run_script("r4_branch_chains", 104, scenario_r4, 0x3000),
        "r5_full_width": lambda: run_script("r5_full_width", 105, scenario_r5, 0x4000),
        "s1_exception_60": lambda: run_script("s1_exception_60", 111, scenario_s1, 0x5000,
                                              flags=FLAG_RATE | FLAG_LATENCY),
        "s2_late_atom": lambda: run_script("s2_late_atom", 112, scenario_s2, 0x6000, passes=2, flags=0,
                                           pause_cycles=150),
        "s3_wide_not_taken": lambda: run_script("s3_wide_not_taken", 113, scenario_s3, 0x7000),
        "s4_self_loop": lambda: run_script("s4_self_loop", 114, scenario_s4, 0x8000,
                                           flags=FLAG_RATE | FLAG_LATENCY),
        "s6_two_line_return": lambda: run_script("s6_two_line_return", 116, scenario_s6, 0x9000),
        "return_delay_branch": lambda: run_script("return_delay_branch", 117, scenario_return_delay_branch,
                                                  0x20000),
        "m1_idle_words": lambda: run_script("m1_idle_words", 121, scenario_m1, 0x0E00, flags=FLAG_LATENCY),
        "m2_six_in_flight": lambda: run_script("m2_six_in_flight", 122, scenario_m2, 0x0E00,
                                               flags=FLAG_RATE | FLAG_LATENCY),
        "m3_two_atoms": lambda: run_script("m3_two_atoms", 123, scenario_m3, 0x0E00,
                                           flags=FLAG_RATE | FLAG_LATENCY),
        "m4_nop_cut": lambda: run_script("m4_nop_cut", 124, scenario_m4, 0x0E00),
        "m5_target_miss": lambda: run_script("m5_target_miss", 125, scenario_m5, 0x0E00),
        "m6_late_atom_at_effect": lambda: run_script("m6_late_atom_at_effect", 126, scenario_m6, 0x0E00, passes=2,
                                                     flags=0, pause_cycles=250, pause_pass=0),
        "m7_line_end_branch": lambda: run_script("m7_line_end_branch", 127, scenario_m7, 0x0E00),
        "e1_exception_alone": lambda: run_script("e1_exception_alone", 131,
                                                 scenario_unexpected(lambda found: [6 << 28, 0x1800]), 0x0E00,
                                                 passes=1, flags=FLAG_ERRORS),
        "e2_bad_type": lambda: run_script("e2_bad_type", 132,
                                          scenario_unexpected(lambda found: [0x9ABC0000, 0, 0], empty=True),
                                          0x0E00, passes=1, flags=FLAG_ERRORS),
        "e3_sync_alone": lambda: run_script("e3_sync_alone", 133,
                                            scenario_unexpected(lambda found: [1 << 28, found]), 0x0E00,
                                            passes=1, flags=FLAG_ERRORS),
        "workload": lambda: run_random("workload", 1, 44, 2200, passes=2, flags=FLAG_RATE | FLAG_LATENCY,
                                       walk_options=dict(exception_gap=120), note="(two passes)"),
        "random_a": lambda: run_random("random_a", 2, 30, 900, walk_options=dict(exception_gap=90)),
        "random_b": lambda: run_random("random_b", 3, 36, 900,
                                       program_options=dict(width=8, delay_branches=0.15),
                                       walk_options=dict(exception_gap=60, loop_limit=12)),
        "random_c": lambda: run_random("random_c", 4, 24, 700,
                                       program_options=dict(sploops=False),
                                       walk_options=dict(exception_gap=40)),
        "loops": lambda: run_random("loops", 5, 30, 1200,
                                    program_options=dict(loopbacks=True, calls=False),
                                    walk_options=dict(exception_gap=70, loop_limit=40)),
        "errors_a": lambda: run_random("errors_a", 6, 30, 1400, flags=FLAG_ERRORS | FLAG_RECOVERY,
                                       walk_options=dict(error_kinds=ERROR_KINDS)),
        "errors_b": lambda: run_random("errors_b", 7, 30, 1400, flags=FLAG_ERRORS | FLAG_RECOVERY,
                                       walk_options=dict(error_kinds=list(reversed(ERROR_KINDS)),
                                                         exception_gap=100)),
        "resync": lambda: run_random("resync", 8, 28, 1500, flags=FLAG_NO_FOLDS,
                                     program_options=dict(loopbacks=False, sploops=False),
                                     walk_options=dict(sync_gap=45, exception_gap=150)),
        "full_buffer": lambda: run_random("full_buffer", 9, 40, 4000, flags=FLAG_NO_FOLDS,
                                          program_options=dict(loopbacks=False, sploops=False, width=2),
                                          walk_options=dict(exception_gap=30)),
        "dense": lambda: run_random("dense", 11, 100, 6000, passes=2, flags=FLAG_RATE | FLAG_LATENCY,
                                    program_options=dict(width=8, delay_branches=0.3, delay_returns=0.5,
                                                         weights=dict(sploop=2, **{"return": 3})),
                                    walk_options=dict(exception_gap=80, loop_limit=4, loop_clearance=6),
                                    note="(two passes)"),
        "small": lambda: run_random("small", 10, 6, 120, flags=FLAG_NO_FOLDS,
                                    program_options=dict(loopbacks=False, sploops=False)),
        "far_after_repeat": lambda: run_script("far_after_repeat", 141, scenario_far_after_repeat, 0xFF8000,
                                               flags=0),
        "far_banks": lambda: run_script("far_banks", 154, scenario_far_banks, 0xFFB000, passes=2, flags=0),
        "long_nops": lambda: run_script("long_nops", 142, scenario_long_nops, 0xA000, flags=0),
        "late_indirect": lambda: run_script("late_indirect", 143, scenario_late_indirect, 0xB000, flags=0,
                                            pause_cycles=300, pause_pass=0),
        "sync_at_one": lambda: run_script("sync_at_one", 144, scenario_sync_at_one, 0xC000, flags=0),
        "top_of_memory": lambda: run_script("top_of_memory", 146, scenario_top_of_memory, 0xFFFFE000, passes=1,
                                            flags=0),
        "turnover": lambda: run_script("turnover", 147, scenario_turnover, 0x40000, passes=1, flags=0),
        "loop_bodies": lambda: run_script("loop_bodies", 148, scenario_loop_bodies, 0xE000, passes=2, flags=0),
        "loop_exception": lambda: run_script("loop_exception", 149, scenario_loop_exception, 0xF000,
                                             flags=FLAG_LATENCY),
        "second_branch": lambda: run_script("second_branch", 151, scenario_second_branch, 0x0E00),
        "delay_slot_reads": lambda: run_script("delay_slot_reads", 152, scenario_delay_slot_reads, 0x0E00),
        "error_in_repeat": lambda: run_script("error_in_repeat", 145, scenario_error_in_repeat, 0xD000,
                                              passes=1, flags=FLAG_ERRORS),
        "first_slot_delay": lambda: run_script("first_slot_delay", 153, scenario_first_slot_delay, 0x0E00),
        "r11_nop_chains": lambda: run_script("r11_nop_chains", 161, scenario_r11_nop_chains, 0x30000),
        "r11_jump_chains": lambda: run_script("r11_jump_chains", 162, scenario_r11_jump_chains, 0x34000),
        "r12_fill_last_packet": lambda: run_script("r12_fill_last_packet", 163, scenario_r12, 0x50000, passes=2,
                                                   flags=0),
        "r13_long_runs": lambda: run_script("r13_long_runs", 164, scenario_r13, 0x60000,
                                            flags=FLAG_RATE | FLAG_LATENCY),
        "r15_nop_delay_slots": lambda: run_script("r15_nop_delay_slots", 165, scenario_r15, 0x70000),
        "error_recovery": lambda: run_script("error_recovery", 166, scenario_error_recovery, 0x80000, passes=2,
                                             flags=FLAG_ERRORS | FLAG_RECOVERY, oracle_class=RecoveryScript),
        "loc_names_target": lambda: run_given("loc_names_target", 171, scenario_loc_names_target, 0x10000),
        "loc_names_fused_target": lambda: run_given("loc_names_fused_target", 172,
                                                    scenario_loc_names_fused_target, 0x10000),
        "stale_entry_wide_target": lambda: run_given("stale_entry_wide_target", 174,
                                                     scenario_stale_entry_wide_target, 0x04000000),
        **{f"stale_entry_random_{seed}": (lambda seed=seed: run_script(
            f"stale_entry_random_{seed}", 180 + seed, scenario_stale_entry_random, 0x08000000 + 0x10000 * seed,
            flags=0)) for seed in (1, 3, 5, 6)},
        "dropped_read_ahead": lambda: run_given("dropped_read_ahead", 175, scenario_dropped_read_ahead,
                                                0x0002D400, passes=2),
        "restart_unusable_after_loop": lambda: run_given("restart_unusable_after_loop", 173,
                                                         scenario_restart_unusable_after_loop, 0x20000, passes=5,
                                                         flags=FLAG_ERRORS),
        "loop_body_line_end": lambda: run_given("loop_body_line_end", 176, scenario_loop_body_line_end,
                                                0x600000, passes=2),
        "replace_after_stall": lambda: run_given("replace_after_stall", 177, scenario_replace_after_stall,
                                                 0x804400),
        "named_vector_packet": lambda: run_given("named_vector_packet", 178, scenario_named_vector_packet,
                                                 0x90000),
        "named_after_used_packet": lambda: run_given("named_after_used_packet", 179,
                                                     scenario_named_after_used_packet, 0x00900000, passes=2),
        "named_after_used_packet_pause": lambda: run_given("named_after_used_packet_pause", 180,
                                                           scenario_named_after_used_packet_pause, 0x00900000,
                                                           passes=2, pause_cycles=200),
        "named_at_start_sync": lambda: run_given("named_at_start_sync", 181, scenario_named_at_start_sync,
                                                 0x00601000, passes=2, pause_cycles=60),
        "named_vector_after_atoms": lambda: run_given("named_vector_after_atoms", 182,
                                                      scenario_named_vector_after_atoms, 0x00640000, passes=2),
        "named_vector_after_loop": lambda: run_given("named_vector_after_loop", 183,
                                                     scenario_named_vector_after_loop, 0x00030000, passes=2),
        "named_vector_late_exception": lambda: run_given("named_vector_late_exception", 184,
                                                         scenario_named_vector_late_exception, 0x00700000,
                                                         passes=2, pause_cycles=200),
        "named_other_at_sync": lambda: run_given("named_other_at_sync", 185, scenario_named_other_at_sync(),
                                                 0x00640000, passes=1, flags=FLAG_ERRORS),
        "named_other_at_vector": lambda: run_given("named_other_at_vector", 186, scenario_named_other_at_vector(),
                                                   0x00650000, passes=1, flags=FLAG_ERRORS),
        "named_late_location": lambda: run_given("named_late_location", 187, scenario_named_late_location(),
                                                 0x00a10000, passes=1),
        "named_late_location_pause": lambda: run_given("named_late_location_pause", 188,
                                                       scenario_named_late_location(LATE_LOCATION_VARIANTS[:1], 0,
                                                                                    pause=True),
                                                       0x00a10000, passes=1, pause_cycles=200),
        "named_late_exception": lambda: run_given("named_late_exception", 190,
                                                  scenario_named_late_location(location_first=True),
                                                  0x00a10000, passes=1),
        "named_late_exception_pause": lambda: run_given("named_late_exception_pause", 191,
                                                        scenario_named_late_location(LATE_LOCATION_VARIANTS[:1], 0,
                                                                                     pause=True, location_first=True),
                                                        0x00a10000, passes=1, pause_cycles=200),
        "named_other_after_loop": lambda: run_given("named_other_after_loop", 189,
                                                    scenario_named_other_after_loop, 0x00030000, passes=2,
                                                    flags=FLAG_ERRORS),
    }
    cases.update(row_cases())


    cases.update(rate_ring_cases())
    for name in names or cases:
        cases[name]()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="cases to build (all when none is named)")
    args = parser.parse_args()
    build(args.cases)


if __name__ == "__main__":
    main()
