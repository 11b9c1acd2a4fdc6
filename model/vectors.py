# ============================================================================
# vectors.py
# Top-level test vectors from a case
# ============================================================================

"""Write build/vectors/<case>/ for the top-level testbench.

    python3 -m model.vectors <case|all> [--out DIR]
"""

import argparse
import os
import sys
import time

import numpy as np

from model import cases, channel, linkframe, receiver

ROOT        = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT_DIR     = os.path.join(ROOT, "build", "vectors")
SEPARATOR   = 0xFFFF_FFFF

# A frame with a framing error carries these in place of SYNC0 and SYNC1.
# No lane sees the 1111 0000 sync pattern in them.
BAD_SYNC0   = 0xAAAA_AAAA
BAD_SYNC1   = 0x5555_5555

# A frame with a CRC error has this payload bit flipped after the CRC.
CRC_FLIP    = (10, 0x0000_0100)


# ---- Front-end link words ----

def link_words(frames):
    """Words sent by one front end, with their events.

    Returns the sent words, the frame-word position of each in the frame
    list, and the events as (word index, kind, arg).
    """
    count = len(frames.frame)
    words = np.zeros((count, linkframe.FRAME_WORDS), dtype=np.uint64)
    for i in range(count):
        samples = []
        for c in range(linkframe.CARRIERS):
            n = int(frames.valid_count[i, c])
            iq = frames.samples[i, c, :n]
            samples.append([linkframe.sample_word(v[0], v[1]) for v in iq])
        frame_words = linkframe.build_frame(int(frames.count[i]), samples,
                                            status=int(frames.alarm[i]))
        if frames.sync_error[i]:
            frame_words[0], frame_words[1] = BAD_SYNC0, BAD_SYNC1
        if frames.crc_error[i]:
            word, flip = CRC_FLIP
            frame_words[word] ^= flip
        words[i] = frame_words

    sent = frames.words_sent.ravel()
    flat = np.nonzero(sent)[0]
    index_of_flat = np.cumsum(sent) - sent
    events = []
    for item in frames.events:
        position = item.frame * linkframe.FRAME_WORDS + item.word
        events.append((int(index_of_flat[position]), item.kind, int(item.arg)))
    events.sort(key=lambda e: e[0])
    return words.ravel()[flat], flat, events


def write_link(directory, branch, words, events):
    linkframe.write_mem(os.path.join(directory, f"fe{branch}.mem"), words)
    with open(os.path.join(directory, f"fe{branch}.ev"), "w") as handle:
        for word, kind, arg in events:
            handle.write(f"{word} {kind} {arg}\n")


# ---- Expected output ----

def write_expected(directory, result):
    for c in range(linkframe.CARRIERS):
        with open(os.path.join(directory, f"out_c{c}.mem"), "w") as handle:
            for segment_number, segment in enumerate(result.segments[c]):
                if segment_number:
                    handle.write(f"{SEPARATOR:08x}\n")
                for word in segment:
                    handle.write(f"{int(word) & 0xFFFF_FFFF:08x}\n")
        with open(os.path.join(directory, f"lat_c{c}.txt"), "w") as handle:
            handle.write("# sample fe0_word fe0_position fe0_shift_ps fe1_word fe1_position fe1_shift_ps\n")
            for point in result.latency[c]:
                handle.write(" ".join(str(int(v)) for v in point) + "\n")


def write_host(directory, accesses):
    with open(os.path.join(directory, "host.ev"), "w") as handle:
        for access in accesses:
            handle.write(access.line() + "\n")


def write_case(directory, case, result):
    keys = {
        "case":          case.name,
        "carrier_frame": case.carrier_frame,
        "duration_ns":   int(round(result.duration * 1e9)),
        "ref_ppb":       case.ref_ppb,
        "reset_ns":      case.reset_ns,
        "fe0_start_ns":  int(round(case.channel.branches[0].start_time * 1e9)),
        "fe1_start_ns":  int(round(case.channel.branches[1].start_time * 1e9)),
        "fe0_skew_ps":   ",".join(str(s) for s in case.skew_ps[0]),
        "fe1_skew_ps":   ",".join(str(s) for s in case.skew_ps[1]),
        "covers":        ",".join(case.covers) or "none",
    }
    with open(os.path.join(directory, "case.txt"), "w") as handle:
        for key, value in keys.items():
            handle.write(f"{key} {value}\n")


# ---- Driver ----

def build(name, out_dir=OUT_DIR, draw=0):
    started = time.time()
    case = cases.load(name, draw=draw)
    link = channel.Channel(case.channel)
    directory = os.path.join(out_dir, name)
    os.makedirs(directory, exist_ok=True)

    sent = []
    for branch in range(2):
        frames = link.frames(branch)
        words, flat, events = link_words(frames)
        write_link(directory, branch, words, events)
        sent.append(receiver.SentLink(branch=branch, frames=frames, words=words,
                                      flat=flat, events=events))

    result = receiver.run(case, link, sent)
    write_expected(directory, result)
    write_host(directory, result.host)
    write_case(directory, case, result)

    total = sum(len(s) for segments in result.segments for s in segments)
    print(f"{name}: {total} expected samples, {len(result.host)} host accesses, "
          f"{time.time() - started:.1f} s")
    for line in case.drawn:
        print(f"  drawn {line}")
    for line in result.report:
        print(f"  {line}")
    return result


def main():
    parser = argparse.ArgumentParser(description="write top-level test vectors")
    parser.add_argument("case", help="case name or 'all'")
    parser.add_argument("--out", default=OUT_DIR)
    parser.add_argument("--draw", type=int, default=int(os.environ.get("CASE_DRAW", "0")),
                        help="another draw of the values given as ranges (CASE_DRAW)")
    args = parser.parse_args()
    names = cases.case_names() if args.case == "all" else [args.case]
    failed = 0
    for name in names:
        try:
            build(name, args.out, args.draw)
        except (cases.CaseError, receiver.ModelError) as error:
            print(f"{name}: ERROR {error}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
