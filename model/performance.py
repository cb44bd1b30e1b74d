"""Cycle model of the address stage on the sustained workload."""

from __future__ import annotations

import argparse
from dataclasses import dataclass

from .reference import (BANKS, GROUPS, SLOTS, CascadeConfig, Fragment, evaluate, group_of,
                        tag_entry)
from .workload import L1_LATENCY, cascade_config, fragment_groups

FILL_BEATS = 16

# Request, L1 latency, beats and tag write, with no issue in any of them
MISS_CYCLES = 1 + L1_LATENCY + FILL_BEATS + 1


@dataclass(frozen=True)
class BankNeed:
    group: int
    bank: int
    tag: int
    block: int


def bank_needs(config: list[CascadeConfig], fragment: Fragment) -> list[BankNeed]:
    """Bank words of a fragment in miss order: selected cascade first, then bank."""
    needs = []
    for footprint in evaluate(config, fragment).footprints:
        for bank, texel in enumerate(footprint.banks):
            needs.append(BankNeed(group_of(footprint.cascade), bank,
                                  tag_entry(footprint.cascade, texel.tile_x, texel.tile_y),
                                  texel.block_y << 2 | texel.block_x))
    return needs


@dataclass
class Result:
    lanes: int
    held_words: bool
    fragments: int = 0
    groups: int = 0
    conflict_groups: int = 0
    bank_accesses: int = 0
    held_hits: int = 0
    misses: int = 0
    conflict_cycles: int = 0
    cycles: int = 0

    @property
    def conflict_share(self) -> float:
        return self.conflict_groups / self.groups

    @property
    def held_hit_rate(self) -> float:
        return self.held_hits / self.bank_accesses

    @property
    def misses_per_thousand(self) -> float:
        return 1000 * self.misses / self.fragments

    @property
    def fragments_per_lane_cycle(self) -> float:
        return self.fragments / (self.lanes * self.cycles)


class AddressStage:
    def __init__(self, held_words: bool) -> None:
        self.held_words = held_words
        self.slot_tag: list[list[int | None]] = [[None] * SLOTS for _ in range(GROUPS)]
        self.use_order = [list(range(SLOTS)) for _ in range(GROUPS)]
        self.held: list[list[int | None]] = [[None] * BANKS for _ in range(GROUPS)]
        self.cycle = 0

    def slot_of(self, group: int, tag: int) -> int | None:
        try:
            return self.slot_tag[group].index(tag)
        except ValueError:
            return None

    def first_miss(self, waiting: list[list[BankNeed]]) -> BankNeed | None:
        for needs in waiting:
            for need in needs:
                if self.slot_of(need.group, need.tag) is None:
                    return need
        return None

    def victim(self, group: int, waiting: list[list[BankNeed]]) -> int:
        in_use = {self.slot_of(need.group, need.tag)
                  for needs in waiting for need in needs if need.group == group}
        free = [slot for slot in range(SLOTS) if slot not in in_use]
        invalid = [slot for slot in free if self.slot_tag[group][slot] is None]
        if invalid:
            return invalid[0]
        return next(slot for slot in self.use_order[group] if slot in free)

    def mark_used(self, group: int, slots: set[int]) -> None:
        # Slots used in the same cycle keep their previous order among themselves.
        order = self.use_order[group]
        self.use_order[group] = ([slot for slot in order if slot not in slots]
                                 + [slot for slot in order if slot in slots])

    def fill(self, need: BankNeed, waiting: list[list[BankNeed]]) -> None:
        slot = self.victim(need.group, waiting)
        self.cycle += MISS_CYCLES
        self.slot_tag[need.group][slot] = need.tag
        self.mark_used(need.group, {slot})
        self.held[need.group] = [None] * BANKS

    def serve(self, waiting: list[list[BankNeed]], result: Result) -> list[bool]:
        """One cycle of the served set, in lane order. Returns which lanes issue."""
        claimed: dict[tuple[int, int], int] = {}
        used: list[set[int]] = [set() for _ in range(GROUPS)]
        issued = []
        for needs in waiting:
            words = [(need, (self.slot_of(need.group, need.tag) << 4) | need.block)
                     for need in needs]
            joins = True
            for need, word in words:
                key = (need.group, need.bank)
                held = self.held_words and self.held[need.group][need.bank] == word
                if not (held or claimed.get(key, word) == word):
                    joins = False
                    break
            issued.append(joins)
            if not joins:
                continue

            for need, word in words:
                key = (need.group, need.bank)
                result.bank_accesses += 1
                if self.held_words and self.held[need.group][need.bank] == word:
                    result.held_hits += 1
                else:
                    claimed.setdefault(key, word)
                used[need.group].add(word >> 4)

        for (group, bank), word in claimed.items():
            self.held[group][bank] = word
        for group in range(GROUPS):
            self.mark_used(group, used[group])
        self.cycle += 1
        return issued


def simulate(lanes: int, held_words: bool = True) -> Result:
    config = cascade_config()
    stage = AddressStage(held_words)
    result = Result(lanes, held_words)

    for group in fragment_groups(lanes):
        waiting = [bank_needs(config, fragment) for fragment in group if fragment is not None]
        result.groups += 1
        result.fragments += len(waiting)
        conflict = False
        while waiting:
            need = stage.first_miss(waiting)
            if need is not None:
                result.misses += 1
                stage.fill(need, waiting)
                continue
            issued = stage.serve(waiting, result)
            waiting = [needs for needs, done in zip(waiting, issued) if not done]
            if waiting:
                conflict = True
                result.conflict_cycles += 1
        result.conflict_groups += conflict

    result.cycles = stage.cycle
    return result


def table(results: list[Result]) -> str:
    columns = ("LANES", "Held words", "Groups with a conflict", "Held-word hits",
               "Misses per 1,000 fragments", "Fragments per lane per cycle")
    rows = [(str(result.lanes),
             "on" if result.held_words else "off",
             f"{100 * result.conflict_share:.2f} %",
             f"{100 * result.held_hit_rate:.1f} %",
             f"{result.misses_per_thousand:.2f}",
             f"{result.fragments_per_lane_cycle:.3f}")
            for result in results]
    widths = [max(len(columns[index]), *(len(row[index]) for row in rows))
              for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells: tuple[str, ...]) -> str:
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(columns), rule, *(line(row) for row in rows), rule])


def main() -> None:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, nargs="+", default=[1, 2, 3])
    arguments = parser.parse_args()
    results = [simulate(lanes, held_words) for lanes in arguments.lanes
               for held_words in (False, True)]
    print(table(results))
    print()
    for result in results:
        print(f"LANES={result.lanes} held words {'on' if result.held_words else 'off'}: "
              f"{result.fragments} fragments, {result.groups} groups, {result.cycles} cycles, "
              f"{result.conflict_cycles} conflict cycles, "
              f"{result.misses} misses of {MISS_CYCLES} cycles")


if __name__ == "__main__":
    main()
