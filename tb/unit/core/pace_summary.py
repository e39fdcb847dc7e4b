#!/usr/bin/env python3
import sys

LIMIT = 521   # the specification's cycles per AL for one readout lane


def main():
    if len(sys.argv) != 3:
        print("usage: pace_summary.py CASE LOG")
        return 2
    name, path = sys.argv[1], sys.argv[2]
    promotes = {0: [], 1: []}
    held = {0: [], 1: []}
    slot_wait = []
    with open(path) as handle:
        for line in handle:
            if not line.startswith("PACE "):
                continue
            fields = line.split()
            try:
                if fields[1] == "promote":
                    lane, al, noest, cycle = (int(x) for x in fields[2:6])
                    promotes[lane].append((cycle, al, noest))
                elif fields[1] == "held":
                    held[int(fields[2])].append(int(fields[3]))
                elif fields[1] == "slot_wait":
                    slot_wait.append((int(fields[2]), int(fields[3])))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                print(f"pace_summary: unparsed line: {line.strip()}")
                return 1
    if not promotes[0] or not promotes[1]:
        print(f"pace_summary: {name}: no promote lines in {path}")
        return 1

    # Intervals in which the sequencer waited for an output slot
    waits = []
    begin = None
    for level, cycle in slot_wait:
        if level and begin is None:
            begin = cycle
        elif not level and begin is not None:
            waits.append((begin, cycle))
            begin = None
    if begin is not None:
        waits.append((begin, float("inf")))

    # CYCLES PER AL
    # An AL lasts from its promotion to the next one on its lane. A pair that
    # is not in AL order (a new sounding) is left out. An AL counts as met
    # when its reader was held in it or in the AL before, and as limited by
    # the link when the sequencer waited for an output slot during it. Only
    # plain and met ALs are held to the limit.
    print(f"{name}: readout cycles per AL, promotion to promotion in readout_dsp")
    print(f"  {'lane':>4}  {'plain':>5}  {'max':>5}  {'mean':>6}  {'met':>4}  {'max':>5}"
          f"  {'link':>4}  {'max':>5}  {'over':>4}")
    status = 0
    for lane in (0, 1):
        plain, met, link = [], [], []
        previous_held = False
        for (start, al, _), (end, next_al, _) in zip(promotes[lane], promotes[lane][1:]):
            if next_al != al + 2:
                previous_held = False
                continue
            inside = any(start <= c < end for c in held[lane])
            if inside or previous_held:
                met.append(end - start)
            elif any(b < end and e > start for b, e in waits):
                link.append(end - start)
            else:
                plain.append(end - start)
            previous_held = inside
        over = sum(1 for n in plain + met if n > LIMIT)
        mean = sum(plain) / len(plain) if plain else 0.0
        print(f"  {lane:>4}  {len(plain):>5}  {max(plain, default=0):>5}  {mean:>6.1f}"
              f"  {len(met):>4}  {max(met, default=0):>5}  {len(link):>4}  {max(link, default=0):>5}"
              f"  {over:>4}")
        if not plain:
            print(f"pace_summary: {name}: lane {lane} has no AL to measure")
            status = 1
        if over:
            print(f"MISS {name}: lane {lane} has {over} ALs over {LIMIT} cycles")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
