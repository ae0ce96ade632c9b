#!/usr/bin/env python3
# ============================================================================
# search.py
# Per-bit background search for the group-table march
# ============================================================================

import argparse
import functools
import itertools
import math
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
ELEMENTS = 8
POSITIONS = ELEMENTS + 1
RUN_LIMIT = 5000
CLIQUE_CALLS = 400000


# ----------------------------------------------------------------------------
# Engine instances
# ----------------------------------------------------------------------------

def engine_instances():
    found = []
    pattern = re.compile(r"lbs_march_engine\s*#\s*\((.*?)\)\s*(\w+)\s*\(", re.S)
    for name in ("lbs_bist_ctrl.v", "lbs_tile_bist.v"):
        text = (ROOT / "rtl" / name).read_text()
        for parameters, instance in pattern.findall(text):
            values = dict(re.findall(r"\.(\w+)\s*\(\s*(\d+)\s*\)", parameters))
            found.append((name, instance, int(values["WORDS"]), int(values["WIDTH"]), int(values["MACROS"])))
    if not found:
        sys.exit("ERROR: no lbs_march_engine instance found in rtl/")
    return found


# ----------------------------------------------------------------------------
# Sequence masks
# ----------------------------------------------------------------------------

# A sequence is an integer whose bit k is the value written by write k
# (k = 0 is the initial write). Element e (1 to 8) reads position e - 1 and
# writes position e, the final read takes the last position. Bit e of an
# order mask is set where element e runs down.

def bit(value, k):
    return (value >> k) & 1


@functools.lru_cache(maxsize=None)
def rises(sequence, positions):
    return sum(1 << e for e in range(1, positions) if not bit(sequence, e - 1) and bit(sequence, e))


@functools.lru_cache(maxsize=None)
def falls(sequence, positions):
    return sum(1 << e for e in range(1, positions) if bit(sequence, e - 1) and not bit(sequence, e))


def full_mask(positions):
    return (1 << positions) - 1


def holds_march(sequence, down, positions):
    rise = rises(sequence, positions)
    fall = falls(sequence, positions)
    return all((mask & down) and (mask & ~down) for mask in (rise, fall))


# ----------------------------------------------------------------------------
# Detection conditions
# ----------------------------------------------------------------------------

# Fault effects follow the write that causes them, as in the faulty BIST
# models, so a victim in the aggressor's word is forced after its own write.

def reads_ten(aggressor, victim, positions):
    return bool(aggressor & ~victim & full_mask(positions))


def reads_all_four(first, second, positions):
    mask = full_mask(positions)
    return bool(first & second) and bool(~first & ~second & mask) and reads_ten(first, second, positions) \
        and reads_ten(second, first, positions)


def intra_idempotent_count(aggressor, victim, positions):
    mask = full_mask(positions)
    count = 0
    for edges in (rises(aggressor, positions), falls(aggressor, positions)):
        count += bool(edges & victim) + bool(edges & ~victim & mask)
    return count


def inter_word_ok(aggressor, victim, down, positions):
    # Aggressor below the victim, then above it. The initial write and the
    # final read run up. A victim read in element e holds the forced value if
    # the aggressor held the state at any time since the victim's write in
    # element e - 1, which depends on which of the two cells is stepped first.
    mask = full_mask(positions)
    rise = rises(aggressor, positions)
    fall = falls(aggressor, positions)
    if not rise or not fall:
        return False
    for below in (True, False):
        first = (~down if below else down) & mask
        first = (first | 1) if below else (first & ~1)
        victim_seen = ((victim << 1) & first) | (victim & ~first)
        for edges in (rise, fall):
            if not (edges & victim_seen) or not (edges & ~victim_seen & mask):
                return False
        for value in (0, 1):
            held = aggressor if value else ~aggressor & mask
            seen = 0
            for e in range(1, positions + 1):
                aggressor_first = below if e == positions else bool(bit(first, e))
                states = bit(held, e - 1)
                if e >= 2 and not bit(first, e - 1):
                    states |= bit(held, e - 2)
                if e < positions and aggressor_first:
                    states |= bit(held, e)
                seen |= states << e
            victim_read = victim << 1
            if not (seen & victim_read) or not (seen & ~victim_read & (mask << 1)):
                return False
    return True


def compatible(first, second, level, down, positions):
    if level == "pair":
        within = reads_ten(first, second, positions) and reads_ten(second, first, positions)
    elif level == "state":
        within = reads_all_four(first, second, positions)
    else:
        within = reads_all_four(first, second, positions) \
            and intra_idempotent_count(first, second, positions) == 4 \
            and intra_idempotent_count(second, first, positions) == 4
    if down is None:
        return within
    return within and inter_word_ok(first, second, down, positions) and inter_word_ok(second, first, down, positions)


# ----------------------------------------------------------------------------
# Clique search
# ----------------------------------------------------------------------------

class SearchLimit(Exception):
    pass


def largest_clique(adjacent, target, limit=CLIQUE_CALLS):
    best = [0, 0]
    calls = [0]

    def coloured(candidates):
        order = []
        colour = 0
        left = candidates
        while left:
            colour += 1
            free = left
            while free:
                vertex = (free & -free).bit_length() - 1
                free &= ~(1 << vertex) & ~adjacent[vertex]
                left &= ~(1 << vertex)
                order.append((vertex, colour))
        return order

    def expand(members, size, candidates):
        calls[0] += 1
        if calls[0] > limit:
            raise SearchLimit
        for vertex, colour in reversed(coloured(candidates)):
            if size + colour <= best[0]:
                return
            inside = members | (1 << vertex)
            rest = candidates & adjacent[vertex]
            if rest:
                expand(inside, size + 1, rest)
            elif size + 1 > best[0]:
                best[:] = [size + 1, inside]
                if best[0] >= target:
                    raise StopIteration
            candidates &= ~(1 << vertex)

    complete = True
    try:
        expand(0, 0, (1 << len(adjacent)) - 1)
    except StopIteration:
        pass
    except SearchLimit:
        complete = False
    members = [vertex for vertex in range(len(adjacent)) if bit(best[1], vertex)]
    return members, complete


def graph(vertices, level, down, positions):
    adjacent = [0] * len(vertices)
    for i, j in itertools.combinations(range(len(vertices)), 2):
        if compatible(vertices[i], vertices[j], level, down, positions):
            adjacent[i] |= 1 << j
            adjacent[j] |= 1 << i
    return adjacent


# ----------------------------------------------------------------------------
# Searches
# ----------------------------------------------------------------------------

def order_masks():
    # Four up then four down first, then every other assignment
    preferred = 0b111100000
    rest = [mask << 1 for mask in range(1 << ELEMENTS) if (mask << 1) != preferred]
    return [preferred] + rest


def candidates(down, positions):
    return [sequence for sequence in range(1 << positions)
            if holds_march(sequence, down, positions) and inter_word_ok(sequence, sequence, down, positions)]


def search_level(width, level, inter_word):
    # Every element order, first set of the width wins, else the largest
    best = (0, None, [], True)
    for down in order_masks():
        vertices = candidates(down, POSITIONS) if inter_word else \
            [sequence for sequence in range(1 << POSITIONS) if holds_march(sequence, down, POSITIONS)]
        if not vertices:
            continue
        members, complete = largest_clique(graph(vertices, level, down if inter_word else None, POSITIONS), width)
        found = [vertices[index] for index in members[:width]]
        if len(found) >= width:
            return len(found), down, found, complete
        if len(found) > best[0]:
            best = (len(found), down, found, best[3] and complete)
        else:
            best = best[:3] + (best[3] and complete,)
    return best


def pair_score(first, second, down):
    return intra_idempotent_count(first, second, POSITIONS) + 4 * reads_all_four(first, second, POSITIONS) \
        + 8 * inter_word_ok(first, second, down, POSITIONS)


def share(sequence, others, down):
    return sum(pair_score(sequence, other, down) + pair_score(other, sequence, down) for other in others)


def improve(sequences, down, pool, level):
    # Swap search within the level for the most couplings detected, seeded so
    # that the output file is reproducible
    generator = random.Random(1)
    chosen = list(sequences)
    for _ in range(20000):
        slot = generator.randrange(len(chosen))
        others = chosen[:slot] + chosen[slot + 1:]
        option = generator.choice(pool)
        if option in chosen or share(option, others, down) < share(chosen[slot], others, down):
            continue
        if all(compatible(option, other, level, None, POSITIONS) for other in others):
            chosen[slot] = option
    return sorted(chosen)


def upper_bound(level, positions, target=64, limit=2000000):
    # Complementing one sequence keeps the state and full conditions, so
    # sequences starting with 0 stand for all. No order or March condition is
    # applied, which makes the result an upper bound for every march of this
    # length.
    vertices = list(range(0, 1 << positions, 2))
    members, complete = largest_clique(graph(vertices, level, None, positions), target, limit)
    return len(members), complete


def stripe_list(width, parity):
    # Present list of the wide words: checkerboard March part, each stripe and
    # its complement, both solid words
    columns = range(width)
    checkerboard = [(column + parity) % 2 for column in columns]
    backgrounds = [checkerboard, [1 - value for value in checkerboard]] * 2 + [checkerboard]
    stripe = 2
    while stripe <= width // 2:
        pattern = [(column // stripe) % 2 for column in columns]
        backgrounds += [pattern, [1 - value for value in pattern]]
        stripe *= 2
    backgrounds += [[0] * width, [1] * width]
    sequences = [sum(background[column] << k for k, background in enumerate(backgrounds)) for column in columns]
    return sequences, len(backgrounds)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def text(sequence, positions=POSITIONS):
    return "".join(str(bit(sequence, k)) for k in range(positions))


def orders_text(down):
    return " ".join("down" if bit(down, e) else "up" for e in range(1, ELEMENTS + 1))


def main():
    parser = argparse.ArgumentParser(description="Per-bit background search")
    parser.add_argument("--candidate", choices=("state", "pair"), default="state",
                        help="condition of the printed set, couplings between words not checked")
    arguments = parser.parse_args()

    option = "" if arguments.candidate == "state" else " --candidate pair"
    print(f"Generated by tests/march_c1/search.py (python3 tests/march_c1/search.py{option}), do not edit")
    print()
    print("March engine instances (from rtl/)")
    instances = engine_instances()
    for name, instance, words, width, macros in instances:
        print(f"  {name:18} {instance:18} {words:4} x {width:<4} macros {macros}")
    tables = [entry for entry in instances if entry[1] == "u_table_engine"]
    if not tables:
        sys.exit("ERROR: group-table engine u_table_engine not found")
    words, width = tables[0][2], tables[0][3]
    length = 2 * POSITIONS
    print(f"Group-table word {words} x {width}, march {length}N = {length * words} operations")
    print()

    print("Conditions, each with a March C- in every bit")
    print("  pair   every ordered bit pair read as 10")
    print("  state  every bit pair read as 00, 01, 10 and 11")
    print("  full   state, and every aggressor rise and fall written beside a victim 0 and a victim 1")
    print("  Couplings between words are checked for every column pair, aggressor below and above.")
    print()

    rows = [("pair", False), ("state", False), ("pair", True), ("state", True), ("full", True)]
    results = {}
    print(f"Search at {length}N over all {len(order_masks())} element orders, {width} bits wanted")
    print("  condition  between words  largest set  search      result")
    for level, inter_word in rows:
        size, down, sequences, complete = search_level(width, level, inter_word)
        results[(level, inter_word)] = (size, down, sequences)
        state = "stopped" if size >= width else "complete" if complete else "limited"
        print(f"  {level:9}  {'checked' if inter_word else 'not checked':13}  {size:11}  "
              f"{state:10}  {'PASS' if size >= width else 'FAIL'}")
    print()

    level = arguments.candidate
    size, down, sequences = results[(level, False)]
    if size < width:
        print("VERDICT: FAIL, no set for the pair condition at 18N")
        return 0
    pool = [sequence for sequence in range(1 << POSITIONS) if holds_march(sequence, down, POSITIONS)]
    sequences = improve(sequences, down, pool, level)
    ordered = list(itertools.permutations(sequences, 2))
    inter_pairs = sum(inter_word_ok(first, second, down, POSITIONS) for first, second in ordered)
    idempotent = sum(intra_idempotent_count(first, second, POSITIONS) for first, second in ordered)
    four = sum(reads_all_four(first, second, POSITIONS) for first, second in ordered)
    print(f"Candidate set ({level} condition, couplings between words not checked)")
    print(f"  element orders  w0 up, {orders_text(down)}, final read up")
    print(f"  ordered column pairs with every coupling between words detected  {inter_pairs} of {len(ordered)}")
    print(f"  ordered bit pairs read as all four values                        {four} of {len(ordered)}")
    print(f"  idempotent couplings within a word detected                      {idempotent} of {4 * len(ordered)}")
    print()
    print("  bit  sequence (writes 0 to 8)")
    for column, sequence in enumerate(sequences):
        print(f"  {column:3}  {text(sequence)}")
    print()
    print("  write  word")
    for k in range(POSITIONS):
        word = sum(bit(sequence, k) << column for column, sequence in enumerate(sequences))
        print(f"  {k:5}  {word:08x}")
    print()

    print("Full condition within a word alone (any orders, no March condition)")
    full_lengths = []
    for positions in range(POSITIONS, POSITIONS + 3):
        bits, complete = upper_bound("full", positions)
        print(f"  {2 * positions}N ({2 * positions * words} operations): at most {bits} bits "
              f"({'exact' if complete else 'search limited'})")
        full_lengths.append((positions, bits, complete))
    reached = True
    for parity in (0, 1):
        stripes, stripe_positions = stripe_list(width, parity)
        reached &= all(compatible(first, second, "full", None, stripe_positions)
                       for first, second in itertools.combinations(stripes, 2))
    print(f"  {2 * stripe_positions}N ({2 * stripe_positions * words} operations): stripes, complements and "
          f"solid words {'reach all' if reached else 'do not reach all'} {width} bits")
    print()

    pair_bound = math.comb(POSITIONS, POSITIONS // 2)
    state_bound, state_complete = upper_bound("state", POSITIONS, target=1 << POSITIONS)
    print(f"Tile word widths at {length}N, within a word alone")
    print(f"  pair allows at most {pair_bound} bits (Sperner)")
    print(f"  state allows at most {state_bound} bits ({'exact' if state_complete else 'search limited'})")
    for name, instance, tile_words, tile_width, _ in instances:
        if instance != "u_table_engine":
            print(f"  {instance:18} {tile_width:4} bits: pair {'possible' if tile_width <= pair_bound else 'impossible'}, "
                  f"state {'possible' if tile_width <= state_bound else 'impossible'}")
    print()

    print("VERDICT")
    for level, inter_word in rows:
        size = results[(level, inter_word)][0]
        scope = "couplings between words not checked" if not inter_word else "couplings between words kept"
        verdict = "PASS" if size >= width else f"FAIL, at most {size} bits"
        print(f"  {level:6} {scope:36} {verdict}")
    if all(complete and bits < width for _, bits, complete in full_lengths):
        bound = 2 * (full_lengths[-1][0] + 1)
        print(f"  full   needs at least {bound}N = {bound * words} operations, over the {RUN_LIMIT}-cycle limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
