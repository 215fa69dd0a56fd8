#!/usr/bin/env python3
"""Bound the fill of the next-expected write buffer under the key pipeline's admission."""

import sys
from collections import deque

BUFFER = 12
ADMIT_LIMIT = BUFFER - 2
RELEASE_LIMIT = BUFFER - 3


def successors(state):
    words, write, decide, carry, pick, admit_ok = state
    pick_open = not (pick and carry)

    for admit in ((0, 1) if admit_ok and pick_open else (0,)):
        next_ok = int(words + write + admit + pick + carry + decide <= ADMIT_LIMIT)

        # A bank that E0 does not read drains one word, so without a read
        # every bank that holds a word drains.
        if admit:
            drains = range(0, min(words, 3) + 1)
        else:
            drains = range(1 if words else 0, min(words, 4) + 1)

        for drained in drains:
            for added in ((0, 1) if write else (0,)):
                for next_write in ((0, 1) if decide else (0,)):
                    for spawn in ((0, 1) if decide and words <= RELEASE_LIMIT else (0,)):
                        next_pick = pick if not pick_open else admit
                        yield (words - drained + added, next_write, int(carry or pick), spawn, next_pick, next_ok)


def main():
    start = (0, 0, 0, 0, 0, 0)
    seen = {start}
    queue = deque([start])
    while queue:
        state = queue.popleft()
        for following in successors(state):
            if following not in seen:
                seen.add(following)
                queue.append(following)

    most = max(state[0] for state in seen)
    most_at_write = max(state[0] for state in seen if state[1])
    print(f"{len(seen)} states, at most {most} words, at most {most_at_write} when a word is written")
    return 0 if most_at_write < BUFFER - 2 else 1


if __name__ == "__main__":
    sys.exit(main())
