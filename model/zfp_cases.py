#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

import zfp_model as model
import zfp_schedule

ELEMENT_MIN = -2048
ELEMENT_MAX = 2047
PIVOT_SMALL = 0x100
PIVOT_TINY = 0x20
TYPICAL_ERROR_LIMIT = 16.0
RANDOM_SEED = 1001
REFRESHED_USERS = (0, 2)
SMALL_NORM_TONES = 256
LANE_MULTIPLIERS = 3
SATURATION_NOISE = 0x0008
SATURATION_SEARCH = 20000


def element(value):
    return max(ELEMENT_MIN, min(ELEMENT_MAX, value))


def typical_part(generator):
    # sum of three uniforms, standard deviation 512 (0.25), never clipped
    return sum(generator.randint(-512, 512) for _ in range(3))


def typical_user(generator):
    return [(typical_part(generator), typical_part(generator)) for _ in range(model.ANTENNAS)]


def typical_tone(generator):
    return [typical_user(generator) for _ in range(model.USERS)]


def random_codes(generator):
    return [generator.randrange(16) for _ in range(model.USERS)]


def rotate(value, quarter_turns):
    element_i, element_q = value
    for _ in range(quarter_turns):
        element_i, element_q = -element_q, element_i
    return element_i, element_q


# cases

def random_case(seed):
    generator = random.Random(seed)
    channels = [typical_tone(generator) for _ in range(model.TONES)]
    codes = [random_codes(generator) for _ in range(model.TONES)]
    return channels, codes


def near_singular_case(seed):
    generator = random.Random(seed)
    channels = []
    codes = []
    for _ in range(model.TONES):
        channel = typical_tone(generator)
        if generator.random() < 0.8:
            first, second = generator.sample(range(model.USERS), 2)
            turns = generator.randrange(4)
            spread = generator.choice((1, 2, 4, 8, 16, 32))
            channel[second] = [
                tuple(element(part + generator.randint(-spread, spread)) for part in rotate(value, turns))
                for value in channel[first]]
        channels.append(channel)
        codes.append(random_codes(generator))
    return channels, codes


FULL_SCALE_ROWS = (
    [(-2048, -2048)] * model.ANTENNAS,
    [(2047, -2048), (-2048, 2047), (2047, 2047), (-2048, -2048)],
    [(2047, 2047), (2047, 2047), (-2048, -2048), (2047, -2048)],
)


def silent_tone(generator, codes):
    channel = typical_tone(generator)
    for user in generator.sample(range(model.USERS), generator.choice((1, 1, 2, 4))):
        channel[user] = [(0, 0)] * model.ANTENNAS
    return channel, codes


def loud_tone(generator, codes):
    # a full-scale user with the largest loading overflows its Gram diagonal
    channel = typical_tone(generator)
    for user in generator.sample(range(model.USERS), generator.choice((1, 2))):
        channel[user] = list(generator.choice(FULL_SCALE_ROWS))
        codes[user] = generator.choice((0, 1))
    return channel, codes


def extreme_case(seed):
    generator = random.Random(seed)
    channels = []
    codes = []
    for tone in range(model.TONES):
        lane = tone % model.LANES
        channel = typical_tone(generator)
        # typical users keep a loading of at most 2.0, because a larger one underflows their norm to zero
        tone_codes = [generator.randrange(8, 16) for _ in range(model.USERS)]
        special = generator.random() < 0.25
        if special and lane == 0:
            channel, tone_codes = silent_tone(generator, tone_codes)
        elif special and lane == 1:
            channel, tone_codes = loud_tone(generator, tone_codes)
        elif special and lane == 2:
            maker = silent_tone if generator.random() < 0.5 else loud_tone
            channel, tone_codes = maker(generator, tone_codes)
        channels.append(channel)
        codes.append(tone_codes)
    return channels, codes


def refresh_case(seed):
    # the random case with users 0 and 2 drawn again, as fed back during its sounding
    channels, codes = random_case(RANDOM_SEED)
    fresh_channels, fresh_codes = random_case(seed)
    for tone in range(model.TONES):
        for user in REFRESHED_USERS:
            channels[tone][user] = fresh_channels[tone][user]
            codes[tone][user] = fresh_codes[tone][user]
    return channels, codes


def strong_tone(generator):
    # Rows of the 4-point DFT at full scale are orthogonal with |h|^2 just under 8, so every pivot is near 8
    # while each column norm, about 8 / (8 + lambda)^2, falls just under 2^-3 (0x100 with 11 fraction bits).
    rows = generator.sample(range(model.USERS), model.USERS)
    user_turns = [generator.randrange(4) for _ in range(model.USERS)]
    antenna_turns = [generator.randrange(4) for _ in range(model.ANTENNAS)]
    spread = generator.choice((0, 0, 1, 2, 4))
    channel = []
    for user in range(model.USERS):
        row = []
        for antenna in range(model.ANTENNAS):
            turns = (rows[user] * antenna + user_turns[user] + antenna_turns[antenna]) % 4
            value = rotate((2047, 2047), turns)
            row.append(tuple(element(part + generator.randint(-spread, spread)) for part in value))
        channel.append(row)
    return channel


def strong_case(seed):
    generator = random.Random(seed)
    channels = [strong_tone(generator) for _ in range(model.TONES)]
    codes = [random_codes(generator) for _ in range(model.TONES)]
    return channels, codes


def unit_of_operations():
    placement, _, _ = zfp_schedule.schedule(zfp_schedule.Graph(model.PROGRAM), LANE_MULTIPLIERS)
    return placement.unit


def low_saturations(channel, loading, units):
    # (unit, part) of each multiply-accumulate whose result lies below the 20-bit range
    image = model.load_image(channel, loading)
    result = model.ToneResult(precoder=None)
    found = set()
    for index, operation in enumerate(model.PROGRAM):
        if operation.kind == 'cmac':
            totals = model.accumulate(image[operation.a], image[operation.b], image[operation.c],
                                      operation.conj, operation.neg, operation.shift)
            found.update((units[index], part) for part in range(2) if totals[part] < model.PART_MIN)
        model.execute_operation(operation, image, result)
    return found


def saturation_case(seed):
    # Near-singular tones are drawn until every multiply-accumulate unit has
    # saturated low on both parts, because typical and loud tones only
    # saturate high. Each such tone is given to all four lanes, at the lowest
    # lane addresses, and silent tones at the next ones.
    generator = random.Random(seed)
    units = unit_of_operations()
    wanted = {(unit, part) for unit in range(LANE_MULTIPLIERS) for part in range(2)}
    found = []
    for _ in range(SATURATION_SEARCH):
        channel = typical_tone(generator)
        first, second = generator.sample(range(model.USERS), 2)
        turns = generator.randrange(4)
        spread = generator.choice((0, 1, 2, 4, 8, 16, 32))
        scale = generator.choice((1, 2, 4))
        channel[first] = [tuple(element(part * scale) for part in value) for value in channel[first]]
        channel[second] = [
            tuple(element(part + generator.randint(-spread, spread)) for part in rotate(value, turns))
            for value in channel[first]]
        tone_codes = random_codes(generator)
        loading = [model.noise_loading(SATURATION_NOISE, code) for code in tone_codes]
        hits = low_saturations(channel, loading, units) & wanted
        if hits:
            found.append((channel, tone_codes))
            wanted -= hits
        if not wanted:
            break
    if wanted:
        raise RuntimeError(f'saturation: no tone saturates low on units and parts {sorted(wanted)}')

    channels = []
    codes = []
    for address in range(model.TONES // model.LANES):
        special = address - len(found)
        for _ in range(model.LANES):
            if address < len(found):
                channel, tone_codes = found[address]
                channel, tone_codes = [list(user) for user in channel], list(tone_codes)
            elif special < 2:
                channel, tone_codes = silent_tone(generator, random_codes(generator))
            else:
                channel, tone_codes = typical_tone(generator), random_codes(generator)
            channels.append(channel)
            codes.append(tone_codes)
    return channels, codes


CASES = (
    ('random', 0x0400, random_case, RANDOM_SEED),
    ('second', 0x0200, random_case, 1002),
    ('near_singular', 0x0008, near_singular_case, 1003),
    ('extreme', 0xFFFF, extreme_case, 1004),
    ('refresh', 0x0400, refresh_case, 1002),
    ('strong', 0x2000, strong_case, 1005),
    ('saturation', SATURATION_NOISE, saturation_case, 1005),
)
VECTOR_CASES = ('random', 'second', 'near_singular', 'extreme')


# files

def channel_word(user_channel, code):
    return (code << 96) | model.pack_elements(user_channel)


def write_case(directory, noise, channels, codes, result):
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / 'channel.hex', 'w') as stream:
        for tone in range(model.TONES):
            for user in range(model.USERS):
                stream.write(f'{channel_word(channels[tone][user], codes[tone][user]):025x}\n')
    (directory / 'noise.hex').write_text(f'{noise:04x}\n')
    (directory / 'precoder.hex').write_text(''.join(f'{word:096x}\n' for word in result.words()))
    (directory / 'lane_status.hex').write_text(''.join(f'{status:02x}\n' for status in result.lane_status()))


def tone_vector(address, channel, loading, precoder):
    fields = [f'{address:02x}']
    for user in reversed(range(model.USERS)):
        fields.append(f'{loading[user]:05x}')
        fields.append(f'{model.pack_elements(channel[user]):024x}')
    fields.append(f'{model.precoder_word(precoder):096x}')
    return ''.join(fields)


def pick_vectors(solved):
    # sixteen tones of each case on distinct lane addresses, the flagged ones first in the extreme case
    lines = []
    for position, (name, (channels, codes, result)) in enumerate(solved.items()):
        addresses = range(32 * position, 32 * position + 32)
        if name == 'extreme':
            flagged = {}
            plain = {}
            for address in addresses:
                for tone in range(4 * address, 4 * address + 4):
                    group = flagged if result.tones[tone].status() else plain
                    group.setdefault(address, tone)
            chosen = dict(list(flagged.items())[:12])
            for address, tone in plain.items():
                if len(chosen) == 16:
                    break
                chosen.setdefault(address, tone)
        else:
            chosen = {address: 4 * address + index % 4 for index, address in enumerate(addresses[::2])}
        for address in sorted(chosen):
            tone = chosen[address]
            lines.append(tone_vector(address, channels[tone], result.loadings[tone], result.tones[tone].precoder))
    return lines


def describe(name, noise, channels, result):
    errors = []
    flagged = 0
    small_pivots = 0
    tiny_pivots = 0
    for tone, item in enumerate(result.tones):
        if item.status():
            flagged += 1
        else:
            errors.append(model.precoder_error(item.precoder, channels[tone], result.loadings[tone]))
        if min(item.pivots) < PIVOT_SMALL:
            small_pivots += 1
        if min(item.pivots) < PIVOT_TINY:
            tiny_pivots += 1
    status = ' '.join(f'{lane}:{value:02x}' for lane, value in enumerate(result.lane_status()))
    worst = max(errors) if errors else 0.0
    line = (f'{name}: noise {noise:04x}, lane status {status}, flagged tones {flagged}, '
            f'pivots below {PIVOT_SMALL:#x} in {small_pivots} tones '
            f'(below {PIVOT_TINY:#x} in {tiny_pivots}), worst error of unflagged tones {worst:.2f} lsb')
    return line, worst, flagged, small_pivots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--output', type=Path, default=Path('tests/cases'))
    arguments = parser.parse_args()

    solved = {}
    failures = []
    for name, noise, maker, seed in CASES:
        channels, codes = maker(seed)
        result = model.solve_sounding(channels, codes, noise)
        write_case(arguments.output / name, noise, channels, codes, result)
        solved[name] = (channels, codes, result)
        line, worst, flagged, small_pivots = describe(name, noise, channels, result)
        print(line)

        if name in ('random', 'second', 'refresh') and (flagged or worst > TYPICAL_ERROR_LIMIT):
            failures.append(f'{name}: typical channels give flags or an error above {TYPICAL_ERROR_LIMIT} lsb')
        if name == 'near_singular' and not 0 < small_pivots < model.TONES:
            failures.append(f'{name}: {small_pivots} tones with a small pivot')
        if name == 'strong':
            small_norms = sum(1 for item in result.tones if min(item.norms) < PIVOT_SMALL)
            print(f'{name}: norms below {PIVOT_SMALL:#x} in {small_norms} tones')
            if flagged or small_pivots or small_norms < SMALL_NORM_TONES:
                failures.append(f'{name}: {flagged} flagged tones, {small_pivots} with a small pivot, '
                                f'{small_norms} with a small norm')

    patterns = {name: tuple(solved[name][2].lane_status()) for name in solved}
    extreme = set(patterns['extreme'])
    if extreme != {0x00, model.STATUS_SATURATED, model.STATUS_RSQRT_RANGE,
                   model.STATUS_SATURATED | model.STATUS_RSQRT_RANGE}:
        failures.append(f'extreme: lane status {patterns["extreme"]} does not cover every combination')
    if not any(patterns['near_singular']):
        failures.append('near_singular: no sticky bit set')
    if any(not status & model.STATUS_RSQRT_RANGE for status in patterns['saturation']):
        failures.append(f'saturation: lane status {patterns["saturation"]} lacks rsqrt_range')

    lines = pick_vectors({name: solved[name] for name in VECTOR_CASES})
    (arguments.output / 'tone_vectors.hex').write_text(''.join(line + '\n' for line in lines))

    for failure in failures:
        print(failure, file=sys.stderr)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
