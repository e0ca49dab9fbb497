#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

import zfp_model as model

MULTIPLIER_COUNTS = (2, 3, 4)
AGES = 3
ATTEMPTS = 400
SEED = 20


def last_cycle(operation):
    end = operation.write_end()
    return model.READ_OFFSET if end is None else end


def dependences(program):
    # edge (earlier, later, distance): issue(later) >= issue(earlier) + distance
    edges = []
    last_writer = {}
    readers = {}
    for index, operation in enumerate(program):
        for entry in set(operation.reads()):
            if entry in last_writer:
                writer = last_writer[entry]
                edges.append((writer, index, program[writer].write_end() + 1 - model.READ_OFFSET))
        for entry in operation.writes():
            if entry in last_writer:
                writer = last_writer[entry]
                edges.append((writer, index, program[writer].write_end() + 1 - operation.write_end()))
            for reader in readers.get(entry, ()):
                if reader != index:
                    edges.append((reader, index, model.READ_OFFSET - operation.write_end()))
            last_writer[entry] = index
            readers[entry] = []
        for entry in set(operation.reads()):
            readers.setdefault(entry, []).append(index)
    return edges


class Graph:
    def __init__(self, program):
        self.program = program
        self.size = len(program)
        self.predecessors = [[] for _ in program]
        self.successors = [[] for _ in program]
        for earlier, later, distance in dependences(program):
            self.predecessors[later].append((earlier, distance))
            self.successors[earlier].append((later, distance))
        self.height = [0] * self.size
        for index in reversed(range(self.size)):
            height = last_cycle(program[index])
            for later, distance in self.successors[index]:
                height = max(height, distance + self.height[later])
            self.height[index] = height
        self.depth = [0] * self.size
        for index in range(self.size):
            for earlier, distance in self.predecessors[index]:
                self.depth[index] = max(self.depth[index], self.depth[earlier] + distance)

    def critical_path(self):
        return max(self.depth[index] + last_cycle(self.program[index]) + 1 for index in range(self.size))


class Placement:
    def __init__(self, frame, multipliers, program):
        self.frame = frame
        self.multipliers = multipliers
        self.program = program
        self.cmac = [[None] * frame for _ in range(multipliers)]
        self.rsqrt = [None] * frame
        self.store = [None] * frame
        self.issue = {}
        self.unit = {}

    def free_unit(self, operation, time):
        phase = time % self.frame
        if operation.kind == 'cmac':
            for unit in range(self.multipliers):
                if self.cmac[unit][phase] is None:
                    return unit
            return None
        table = self.rsqrt if operation.kind == 'rsqrt' else self.store
        return 0 if table[phase] is None else None

    def place(self, index, time, unit):
        operation = self.program[index]
        phase = time % self.frame
        if operation.kind == 'cmac':
            self.cmac[unit][phase] = index
        elif operation.kind == 'rsqrt':
            self.rsqrt[phase] = index
        else:
            self.store[phase] = index
        self.issue[index] = time
        self.unit[index] = unit

    def latency(self):
        return max(time + last_cycle(self.program[index]) for index, time in self.issue.items()) + 1


def list_schedule(graph, frame, multipliers, priority):
    placement = Placement(frame, multipliers, graph.program)
    waiting = [len(graph.predecessors[index]) for index in range(graph.size)]
    ready = [index for index in range(graph.size) if waiting[index] == 0]
    horizon = AGES * frame - 1
    while ready:
        index = max(ready, key=lambda candidate: priority[candidate])
        ready.remove(index)
        operation = graph.program[index]
        time = max([0] + [placement.issue[earlier] + distance for earlier, distance in graph.predecessors[index]])
        deadline = horizon - last_cycle(operation)
        unit = None
        while time <= deadline:
            unit = placement.free_unit(operation, time)
            if unit is not None:
                break
            time += 1
        if unit is None:
            return None
        placement.place(index, time, unit)
        for later, _ in graph.successors[index]:
            waiting[later] -= 1
            if waiting[later] == 0:
                ready.append(later)
    return placement


def schedule(graph, multipliers):
    cmac_count = sum(operation.kind == 'cmac' for operation in graph.program)
    rsqrt_count = sum(operation.kind == 'rsqrt' for operation in graph.program)
    bound = max(-(-cmac_count // multipliers), rsqrt_count, -(-graph.critical_path() // AGES))
    frame = bound
    while True:
        generator = random.Random(SEED * 1000 + multipliers * 100 + frame)
        for attempt in range(ATTEMPTS):
            if attempt == 0:
                priority = [(graph.height[index], -index) for index in range(graph.size)]
            else:
                spread = 1 + attempt % 12
                priority = [(graph.height[index] + generator.uniform(0, spread), -index)
                            for index in range(graph.size)]
            placement = list_schedule(graph, frame, multipliers, priority)
            if placement is not None:
                return placement, bound, attempt
        frame += 1


# program table

def cmac_entry(operation, age):
    return ((1 << 29) | (age << 27) | (operation.a << 22) | (operation.b << 17) | (operation.c << 12)
            | (operation.d << 7) | (operation.conj << 6) | (operation.neg << 5) | operation.shift)


def rsqrt_entry(operation, age):
    return (1 << 13) | (age << 11) | (operation.x << 6) | (operation.d << 1) | operation.norm


def store_entry(age):
    return (1 << 2) | age


def program_table(placement):
    frame = placement.frame
    program = placement.program
    cmac = [[0] * frame for _ in range(placement.multipliers)]
    rsqrt = [0] * frame
    store = [0] * frame
    for index, time in placement.issue.items():
        operation = program[index]
        age, phase = divmod(time, frame)
        if operation.kind == 'cmac':
            cmac[placement.unit[index]][phase] = cmac_entry(operation, age)
        elif operation.kind == 'rsqrt':
            rsqrt[phase] = rsqrt_entry(operation, age)
        else:
            store[phase] = store_entry(age)
    return {'frame': frame, 'cmac': cmac, 'rsqrt': rsqrt, 'store': store}


# independent check of a table

def decode_table(table, program):
    lookup = {}
    for index, operation in enumerate(program):
        if operation.kind == 'cmac':
            key = ('cmac', operation.a, operation.b, operation.c, operation.d, operation.conj, operation.neg,
                   operation.shift)
        elif operation.kind == 'rsqrt':
            key = ('rsqrt', operation.x, operation.d, operation.norm)
        else:
            key = ('store',)
        if key in lookup:
            raise ValueError(f'program operations {lookup[key]} and {index} have the same encoding')
        lookup[key] = index

    issues = []
    frame = table['frame']
    for unit, row in enumerate(table['cmac']):
        for phase, entry in enumerate(row):
            if entry >> 29 & 1:
                key = ('cmac', entry >> 22 & 31, entry >> 17 & 31, entry >> 12 & 31, entry >> 7 & 31,
                       entry >> 6 & 1, entry >> 5 & 1, entry & 31)
                issues.append((phase, entry >> 27 & 3, key))
    for phase, entry in enumerate(table['rsqrt']):
        if entry >> 13 & 1:
            issues.append((phase, entry >> 11 & 3, ('rsqrt', entry >> 6 & 31, entry >> 1 & 31, entry & 1)))
    for phase, entry in enumerate(table['store']):
        if entry >> 2 & 1:
            issues.append((phase, entry & 3, ('store',)))

    issue_time = {}
    for phase, age, key in issues:
        if key not in lookup:
            raise ValueError(f'phase {phase}: entry {key} is not a program operation')
        if age >= AGES:
            raise ValueError(f'phase {phase}: age {age} out of range')
        index = lookup[key]
        if index in issue_time:
            raise ValueError(f'operation {index} is issued twice')
        issue_time[index] = age * frame + phase
    missing = sorted(set(range(len(program))) - set(issue_time))
    if missing:
        raise ValueError(f'operations {missing} are never issued')
    return issue_time


def expected_sources(program):
    # for every read, the program index of the write it must see (-1 for the load)
    source = {entry: -1 for entry in range(16)}
    source.update({model.lower_entry(u, u): -1 for u in range(model.USERS)})
    expected = []
    for index, operation in enumerate(program):
        reads = {}
        for entry in operation.reads():
            if entry == model.ZERO_ENTRY:
                reads[entry] = None
            elif entry not in source:
                raise ValueError(f'operation {index} reads entry {entry} before any write')
            else:
                reads[entry] = source[entry]
        expected.append(reads)
        for entry in operation.writes():
            if entry >= model.SLOT_ENTRIES:
                raise ValueError(f'operation {index} writes entry {entry}')
            source[entry] = index
    return expected


def replay(table, program, tones, arrivals, pivot_floor=None):
    frame = table['frame']
    multipliers = len(table['cmac'])
    issue_time = decode_table(table, program)
    expected = expected_sources(program)
    by_phase = {}
    for index, time in issue_time.items():
        age, phase = divmod(time, frame)
        by_phase.setdefault(phase, []).append((age, index))
        if time + last_cycle(program[index]) > AGES * frame - 1:
            raise ValueError(f'operation {index} at {time} ends after cycle {AGES * frame - 1}')

    for phase in range(frame):
        kinds = [program[index].kind for _, index in by_phase.get(phase, [])]
        if kinds.count('cmac') > multipliers or kinds.count('rsqrt') > 1 or kinds.count('store') > 1:
            raise ValueError(f'phase {phase} oversubscribed')

    garbage = random.Random(7)
    slots = []
    for _ in range(AGES):
        values = [(garbage.randrange(model.PART_MIN, model.PART_MAX), garbage.randrange(model.PART_MIN, model.PART_MAX))
                  for _ in range(32)]
        values[model.ZERO_ENTRY] = (0, 0)
        slots.append({'values': values, 'source': [('stale', None)] * 32, 'tone': None, 'last_write': [-1] * 32})

    results = [model.ToneResult(precoder=None) for _ in tones]
    frame_of_tone = {}
    pending_reads = {}
    pending_writes = {}
    last_frame = max(arrivals) + AGES
    for current in range(last_frame * frame):
        frame_number, phase = divmod(current, frame)

        # a tone occupies its slot from phase 0, its load lands at the end of that cycle
        entering = phase == 0 and frame_number in arrivals
        if entering:
            tone = arrivals.index(frame_number)
            slots[frame_number % AGES]['tone'] = tone
            frame_of_tone[tone] = frame_number

        # issue
        for age, index in by_phase.get(phase, []):
            tone_frame = frame_number - age
            slot = tone_frame % AGES
            tone = slots[slot]['tone']
            if tone is None or frame_of_tone[tone] != tone_frame:
                continue
            pending_reads.setdefault(current + model.READ_OFFSET, []).append((slot, tone, index))

        # operand reads
        for slot, tone, index in pending_reads.pop(current, []):
            operation = program[index]
            state = slots[slot]
            if state['tone'] != tone:
                raise ValueError(f'operation {index} of tone {tone} reads after its slot was reloaded')
            for entry in operation.reads():
                if entry == model.ZERO_ENTRY:
                    continue
                seen = state['source'][entry]
                if seen != (tone, expected[index][entry]):
                    raise ValueError(f'cycle {current}: operation {index} of tone {tone} reads entry {entry} '
                                     f'from {seen}, expected {expected[index][entry]}')
            image = state['values']
            if operation.kind == 'store':
                model.execute_operation(operation, image, results[tone])
                continue
            scratch = list(image)
            model.execute_operation(operation, scratch, results[tone], pivot_floor)
            destination = operation.d
            end = current - model.READ_OFFSET + operation.write_end()
            pending_writes.setdefault(end, []).append((slot, tone, index, destination, scratch[destination]))

        # writes at the end of the cycle
        for slot, tone, index, entry, value in pending_writes.pop(current, []):
            state = slots[slot]
            if state['tone'] != tone:
                raise ValueError(f'operation {index} of tone {tone} writes after its slot was reloaded')
            if state['last_write'][entry] == current:
                raise ValueError(f'cycle {current}: two writes to entry {entry} of slot {slot}')
            previous = state['source'][entry]
            if previous[0] == tone and previous[1] is not None and previous[1] > index:
                raise ValueError(f'cycle {current}: operation {index} overwrites the later write {previous[1]}')
            state['values'][entry] = value
            state['source'][entry] = (tone, index)
            state['last_write'][entry] = current

        # load
        if entering:
            tone = arrivals.index(frame_number)
            state = slots[frame_number % AGES]
            channel, loading = tones[tone]
            state['values'] = model.load_image(channel, loading, state['values'])
            for entry in list(range(16)) + [model.lower_entry(u, u) for u in range(model.USERS)]:
                state['source'][entry] = (tone, -1)

    if pending_reads or pending_writes:
        raise ValueError('accesses left after the last frame')
    return results


def random_tone(generator, noise):
    channel = [[(sum(generator.randint(-512, 512) for _ in range(3)), sum(generator.randint(-512, 512) for _ in range(3)))
                for _ in range(model.ANTENNAS)] for _ in range(model.USERS)]
    return channel, [model.noise_loading(noise, generator.randrange(16)) for _ in range(model.USERS)]


def check_tones():
    generator = random.Random(11)
    tones = [random_tone(generator, 0x0400) for _ in range(12)]
    parallel, loading = random_tone(generator, 0x0008)
    parallel[2] = [(i + generator.randint(-3, 3), q + generator.randint(-3, 3)) for i, q in parallel[1]]
    tones.append((parallel, loading))
    silent, loading = random_tone(generator, 0x0400)
    silent[3] = [(0, 0)] * model.ANTENNAS
    tones.append((silent, loading))
    tones.append(([[(-2048, -2048)] * model.ANTENNAS] * model.USERS, [model.noise_loading(0xFFFF, 0)] * model.USERS))
    tones.append(([[(2047, -2048), (-2048, 2047), (2047, 2047), (-2048, -2048)]] * model.USERS,
                  [0] * model.USERS))
    return tones


def verify(table, program):
    tones = check_tones()
    back_to_back = list(range(len(tones)))
    gaps = [0, 1, 3, 4, 5, 9, 10, 12, 13, 14, 15, 19, 23, 24, 25, 29]
    for arrivals in (back_to_back, gaps):
        replayed = replay(table, program, tones, arrivals, None)
        floored = replay(table, program, tones, arrivals, 0x100)
        for tone, (channel, loading) in enumerate(tones):
            for result, floor in ((replayed[tone], None), (floored[tone], 0x100)):
                reference = model.solve_tone(channel, loading, floor)
                if (result.precoder != reference.precoder or result.status() != reference.status()
                        or result.clamped != reference.clamped):
                    raise ValueError(f'tone {tone}: scheduled result differs from program order')


# output

def hex_rows(values, width, per_line, indent):
    digits = -(-width // 4)
    items = [f"{width}'h{value:0{digits}x}" for value in values]
    lines = [', '.join(items[start:start + per_line]) for start in range(0, len(items), per_line)]
    return (',\n' + indent).join(lines)


def package_text(tables):
    lines = ['// generated by model/zfp_schedule.py, do not edit', 'package zfp_program_pkg;', '']
    for multipliers, table in tables.items():
        frame = table['frame']
        suffix = f'M{multipliers}'
        lines.append(f'  localparam int FRAME_{suffix} = {frame};')
        lines.append('')
        rows = []
        for row in table['cmac']:
            rows.append("'{\n      " + hex_rows(row, 30, 6, '      ') + '\n    }')
        lines.append(f'  localparam logic [29:0] CMAC_{suffix} [0:{multipliers - 1}][0:{frame - 1}] = \'{{')
        lines.append('    ' + ',\n    '.join(rows))
        lines.append('  };')
        lines.append('')
        lines.append(f'  localparam logic [13:0] RSQRT_{suffix} [0:{frame - 1}] = \'{{')
        lines.append('    ' + hex_rows(table['rsqrt'], 14, 8, '    '))
        lines.append('  };')
        lines.append('')
        lines.append(f'  localparam logic [2:0] STORE_{suffix} [0:{frame - 1}] = \'{{')
        lines.append('    ' + hex_rows(table['store'], 3, 12, '    '))
        lines.append('  };')
        lines.append('')
    lines.append('  // base B[i] = round(2^16 sqrt(128/i)) and step D[i] = B[i] - B[i+1]')
    lines.append("  localparam logic [17:0] RSQRT_BASE [32:127] = '{")
    lines.append('    ' + hex_rows([model.RSQRT_BASE[index] for index in range(32, 128)], 18, 8, '    '))
    lines.append('  };')
    lines.append('')
    lines.append("  localparam logic [11:0] RSQRT_DIFF [32:127] = '{")
    lines.append('    ' + hex_rows([model.RSQRT_DIFF[index] for index in range(32, 128)], 12, 8, '    '))
    lines.append('  };')
    lines.append('')
    lines.append('endpackage')
    return '\n'.join(lines) + '\n'


def summary_text(results, graph):
    lines = [f'operations per tone: {sum(op.kind == "cmac" for op in graph.program)} cmac, '
             f'{sum(op.kind == "rsqrt" for op in graph.program)} rsqrt, 1 store',
             f'critical path without resource limits: {graph.critical_path()} cycles', '']
    for multipliers, (placement, bound, attempt) in results.items():
        frame = placement.frame
        lines.append(f'M={multipliers}')
        lines.append(f'  tone time {frame} cycles (lower bound {bound}, found on attempt {attempt})')
        lines.append(f'  latency {placement.latency()} cycles, limit {AGES * frame}')
        lines.append(f'  sounding estimate {128 * frame + placement.latency() - frame + 23} cycles')
        for unit in range(multipliers):
            used = sum(entry is not None for entry in placement.cmac[unit])
            lines.append(f'  cmac unit {unit}: {used}/{frame} phases ({100 * used / frame:.1f}%)')
        used = sum(entry is not None for entry in placement.rsqrt)
        lines.append(f'  rsqrt unit: {used}/{frame} phases ({100 * used / frame:.1f}%)')
        lines.append('')
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--package', type=Path, default=Path('rtl/zfp_program_pkg.sv'))
    parser.add_argument('--summary', type=Path, default=Path('build/model/schedule.txt'))
    arguments = parser.parse_args()

    program = model.PROGRAM
    graph = Graph(program)
    results = {}
    tables = {}
    for multipliers in MULTIPLIER_COUNTS:
        placement, bound, attempt = schedule(graph, multipliers)
        table = program_table(placement)
        try:
            verify(table, program)
        except ValueError as error:
            print(f'M={multipliers} tone_time={placement.frame}: verification failed: {error}', file=sys.stderr)
            return 1
        results[multipliers] = (placement, bound, attempt)
        tables[multipliers] = table
        print(f'M={multipliers} tone_time={placement.frame} latency={placement.latency()} ops={len(program)}')

    arguments.package.parent.mkdir(parents=True, exist_ok=True)
    arguments.package.write_text(package_text(tables))
    arguments.summary.parent.mkdir(parents=True, exist_ok=True)
    arguments.summary.write_text(summary_text(results, graph))
    return 0


if __name__ == '__main__':
    sys.exit(main())
