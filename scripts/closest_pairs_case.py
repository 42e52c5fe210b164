#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_lines(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text().splitlines()


def main():
    parser = argparse.ArgumentParser(
        description="Copy a case with the second sample of some pairs moved to the closest spacing.")
    parser.add_argument("case", type=Path, help="case folder with events.txt and expect.txt")
    parser.add_argument("out", type=Path, help="folder to write the case into")
    parser.add_argument("--spacing", type=int, default=8)
    parser.add_argument("--every", type=int, default=4, help="move one pair in this many")
    args = parser.parse_args()

    events = read_lines(args.case / "events.txt")
    expect = read_lines(args.case / "expect.txt")

    # SAMPLE AND SLOT EVENTS
    samples = []
    slots = []
    for index, line in enumerate(events):
        fields = line.split()
        if len(fields) >= 2 and not line.startswith("#"):
            if fields[1] == "S":
                samples.append((int(fields[0]), index))
            elif fields[1] == "T":
                slots.append(int(fields[0]))
    seconds = []
    for line in expect:
        fields = line.split()
        if len(fields) == 2 and not line.startswith("#"):
            seconds.append(int(fields[1]))
    if not samples or not seconds:
        fail(f"{args.case} holds no sample or no expected output")

    # PAIRS TO MOVE
    # A pair is moved only when no slot_start falls between its samples,
    # so that pairing and the expected outputs stay as they are.
    sample_at = {cycle: position for position, (cycle, _) in enumerate(samples)}
    moves = {}
    eligible = 0
    for second in seconds:
        position = sample_at.get(second)
        if position is None or position == 0:
            fail(f"expected output at cycle {second} has no sample pair in events.txt")
        first = samples[position - 1][0]
        if second - first <= args.spacing:
            continue
        if any(first <= slot <= second for slot in slots):
            continue
        eligible += 1
        if eligible % args.every == 0:
            moves[second] = first + args.spacing
    if not moves:
        fail("no pair could be moved")

    # NEW CASE
    if args.out.exists():
        shutil.rmtree(args.out)
    shutil.copytree(args.case, args.out)
    for second, moved in moves.items():
        index = samples[sample_at[second]][1]
        fields = events[index].split()
        events[index] = " ".join([str(moved)] + fields[1:])
    header = [line for line in events if line.startswith("#")]
    timed = [line for line in events if line.strip() and not line.startswith("#")]
    events = header + sorted(timed, key=lambda line: int(line.split()[0]))
    new_expect = []
    for line in expect:
        fields = line.split()
        if len(fields) == 2 and not line.startswith("#") and int(fields[1]) in moves:
            line = f"{fields[0]} {moves[int(fields[1])]}"
        new_expect.append(line)
    (args.out / "events.txt").write_text("\n".join(events) + "\n")
    (args.out / "expect.txt").write_text("\n".join(new_expect) + "\n")
    print(f"{len(moves)} of {len(seconds)} pairs moved to a spacing of {args.spacing} in {args.out}")


if __name__ == "__main__":
    main()
