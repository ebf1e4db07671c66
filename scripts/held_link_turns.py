#!/usr/bin/env python3
# Lane writer turns under held link writes

import argparse
import math
import random

LANES = 8
HEADER_BYTES = {"short": 10, "none": 6}

# flush_line_rate's frames, one on each lane: kind, PDU bytes, idle quarter cycles before it
TURNS = [("short", 212, 0), ("none", 49, 0), ("none", 35, 4), ("short", 38, 0),
         ("short", 39, 5), ("none", 41, 4), ("short", 42, 0), ("short", 38, 0)]


# Words of one lane, in quarter edges from the common start: the edge that
# completes each word, the edge that writes its first byte, whether it is the
# frame's last, and the edge that closes its frame
def lane_words(frames):
    words = []
    edge = 0
    for kind, pdu, lead in frames:
        edge += lead + HEADER_BYTES[kind]
        count = (pdu + 3) // 4
        close = edge + pdu - 1
        for word in range(count):
            words.append((min(edge + 4 * word + 3, close), edge + 4 * word, word == count - 1, close))
        edge += pdu
    return words


# Run the round robin in half cycles. A word that completes at quarter edge q
# can be taken in half cycle 2q, and a word taken in half cycle k leaves its
# entry at edge k + 1. The entry is written again by the first byte of the
# word four places later.
def run(schedule, hold_pointer, pointer=0):
    lanes = [lane_words(frames) for frames in schedule]
    end = 2 * max(words[-1][3] for words in lanes if words) + 64
    taken = [0] * LANES
    in_frame = [False] * LANES
    index = [0] * LANES
    pages = [0] * LANES
    head_pending = [False] * LANES
    ready_since = [None] * LANES
    result = {"wait": 0, "wait_lane": None, "wait_word": None, "slack": None, "overruns": []}
    for half in range(end):
        ready = [False] * LANES
        writes_link = [False] * LANES
        holds_head = [False] * LANES
        head_ready = [False] * LANES

        # classify each lane's next word
        for lane in range(LANES):
            words = lanes[lane]
            if taken[lane] >= len(words):
                continue
            done, first, last, close = words[taken[lane]]
            info = 2 * close <= half
            head_ready[lane] = head_pending[lane] and info
            if 2 * done > half:
                continue
            ready[lane] = not last or (info and not head_pending[lane])
            writes_link[lane] = last or (in_frame[lane] and index[lane] == 7)
            holds_head[lane] = (in_frame[lane] and index[lane] == 7 and not last
                                and pages[lane] == 1 and not info)
        head_write = any(head_ready)

        # pick a lane from the pointer on
        grant = None
        first_ready = None
        for step in range(LANES):
            lane = (pointer + step) % LANES
            if not ready[lane]:
                continue
            if first_ready is None:
                first_ready = lane
            if not (writes_link[lane] and head_write):
                grant = lane
                break
        for lane in range(LANES):
            if ready[lane] and ready_since[lane] is None:
                ready_since[lane] = half

        # update the held write and the pointer
        for lane in range(LANES):
            if head_ready[lane]:
                head_pending[lane] = False
                break
        if hold_pointer and first_ready is not None and first_ready != grant:
            pointer = first_ready
        elif grant is not None:
            pointer = (grant + 1) % LANES
        if grant is None:
            continue

        # take the word
        lane = grant
        words = lanes[lane]
        word = taken[lane]
        wait = half - ready_since[lane]
        if wait > result["wait"]:
            result.update(wait=wait, wait_lane=lane, wait_word=word)
        if word + 4 < len(words):
            slack = 2 * words[word + 4][1] - (half + 1)
            if result["slack"] is None or slack < result["slack"]:
                result["slack"] = slack
            if slack <= 0:
                result["overruns"].append((lane, word, half))
        if holds_head[lane]:
            head_pending[lane] = True
        last = words[word][2]
        if last:
            in_frame[lane] = False
        elif not in_frame[lane]:
            in_frame[lane] = True
            index[lane] = 1
            pages[lane] = 1
        elif index[lane] == 7:
            index[lane] = 0
            pages[lane] += 1
        else:
            index[lane] += 1
        taken[lane] += 1
        ready_since[lane] = None
    return result


def report(name, schedule):
    for label, hold in (("pointer past a refused lane", False), ("pointer held on a refused lane", True)):
        results = [run(schedule, hold, pointer) for pointer in range(LANES)]
        worst = max(results, key=lambda result: result["wait"])
        waits = sorted({result["wait"] for result in results})
        print(f"{name}, {label}:")
        print(f"  longest wait {worst['wait']} half cycles, lane {worst['wait_lane']} word {worst['wait_word']}"
              f" (starting pointer 0 to 7: {', '.join(str(wait) for wait in waits)})")
        print(f"  least slack {min(result['slack'] for result in results)} half cycles, "
              f"words whose entry was written again before they were taken: {len(worst['overruns'])}")


# Anneal one frame on each lane towards the least slack under the old pointer
# rule, then try every frame on one lane at a time
def search(seed, iterations, longest):
    rng = random.Random(seed)

    def slack(schedule):
        return run([[frame] for frame in schedule], False)["slack"]

    current = [(rng.choice(("short", "none")), rng.randint(18, longest), rng.randint(0, 6))
               for _ in range(LANES)]
    current_slack = slack(current)
    best, best_slack = current, current_slack
    for iteration in range(iterations):
        temperature = 2.0 * (1 - iteration / iterations) + 0.1
        trial = list(current)
        lane = rng.randrange(LANES)
        kind, pdu, lead = trial[lane]
        move = rng.randrange(4)
        if move == 0:
            lead = max(0, min(6, lead + rng.choice((-1, 1))))
        elif move == 1:
            kind = "none" if kind == "short" else "short"
        elif move == 2:
            pdu = max(18, min(longest, pdu + rng.choice((-2, -1, 1, 2))))
        else:
            pdu = rng.randint(18, longest)
        trial[lane] = (kind, pdu, lead)
        trial_slack = slack(trial)
        if trial_slack <= current_slack or rng.random() < math.exp((current_slack - trial_slack) / temperature):
            current, current_slack = trial, trial_slack
            if current_slack < best_slack:
                best, best_slack = current, current_slack
                print(f"iteration {iteration}: least slack {best_slack} half cycles", flush=True)

    # try every frame on each lane in turn
    for lane in range(LANES):
        for kind in ("short", "none"):
            for pdu in range(18, longest + 1):
                for lead in range(7):
                    trial = list(best)
                    trial[lane] = (kind, pdu, lead)
                    trial_slack = slack(trial)
                    if trial_slack < best_slack:
                        best, best_slack = trial, trial_slack
                        print(f"lane {lane} alone: least slack {best_slack} half cycles", flush=True)
    return best


def main():
    parser = argparse.ArgumentParser(description="Half-cycle model of the lane writer's round robin "
                                     "with held head-page link writes")
    parser.add_argument("--search", type=int, metavar="SEED",
                        help="anneal one frame on each lane from this seed, and report the schedule found")
    parser.add_argument("--iterations", type=int, default=30000)
    parser.add_argument("--longest", type=int, default=220, help="longest PDU of the search")
    args = parser.parse_args()

    schedule = [[frame] for frame in TURNS]
    if args.search is not None:
        found = search(args.search, args.iterations, args.longest)
        print("schedule (kind, PDU bytes, idle quarter cycles before it):")
        for lane, frame in enumerate(found):
            print(f"  lane {lane}: {frame}")
        schedule = [[frame] for frame in found]
    report("flush_line_rate's frames" if args.search is None else "found schedule", schedule)


if __name__ == "__main__":
    main()
