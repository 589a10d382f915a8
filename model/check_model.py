import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases  # noqa: E402
import ppm_model as pm  # noqa: E402

NO_SOURCE = 0xFFFFFF
DONT_CARE = 1 << 70


def read_lines(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def case_window(name):
    return getattr(cases.CASES.get(name), "window", "frozen")


def replay(stim, window="frozen"):
    """Runs the model on the stimulus; returns expected lines and per-cycle context."""
    model = pm.PpmSync(window)
    lines = []
    context = []
    epoch = 0
    acquisition = 0
    seen = 0
    for word in stim:
        if word >> 71 & 1:
            break
        restarts = sum(1 for entry in model.log if entry[1] == "restart")
        rst_n = word >> 66 & 1
        out = model.step(rst_n, word >> 64 & 1, word >> 65 & 1, word & ((1 << 64) - 1))
        if not rst_n:
            epoch += 1

        # An acquire switch at the beat of the cycle before starts a new count
        # of codewords, because its first symbol may repeat or skip one.
        for entry in model.log[seen:]:
            if entry[1] == "switch" and entry[2] == "acquire":
                acquisition += 1
                if context:
                    context[-1]["acquisition"] = acquisition
        seen = len(model.log)
        context.append({"order": model.cfg.order, "frame": model.cfg.frame_len + 1,
                        "epoch": epoch + restarts, "acquisition": acquisition})
        line = NO_SOURCE << 72
        if out is not None:
            if out.get("src") is not None:
                line = out["src"] << 72
            line |= (out.get("status", False) << 68) | (out["cw"] << 67) | (out["sym"] << 66)
            line |= (out["ctrl"] << 65) | (out["valid"] << 64) | out["data"]
        lines.append(line)
    return lines, context


# The stimulus is kept and only the expected lines are replayed, because the
# scenarios steer their stimulus by the model that they run.
def write_case(name, source, folder, window):
    stim = read_lines(os.path.join(source, name + ".stim"))
    original = read_lines(os.path.join(source, name + ".expect"))
    lines, context = replay(stim, window)
    os.makedirs(folder, exist_ok=True)
    header = f"// python3 model/check_model.py --window {window} --case {name}\n"
    with open(os.path.join(folder, name + ".stim"), "w") as handle:
        handle.write(header)
        for word in stim:
            handle.write(f"{word:018x}\n")
    with open(os.path.join(folder, name + ".expect"), "w") as handle:
        handle.write(header)
        for line, kept in zip(lines, original):
            handle.write(f"{line | (kept & DONT_CARE):024x}\n")
        handle.write(f"{(NO_SOURCE << 72) | (1 << 71):024x}\n")


def check_case(name, folder, corrupt, window):
    stim = read_lines(os.path.join(folder, name + ".stim"))
    expect = read_lines(os.path.join(folder, name + ".expect"))
    errors = []
    cycles = next(i for i, word in enumerate(stim) if word >> 71 & 1)
    expect = expect[:cycles]

    if corrupt:
        beats = [i for i, line in enumerate(expect) if line >> 72 != NO_SOURCE]
        victim = beats[len(beats) // 2]
        expect[victim] += 1 << 72

    # model reproduces the file
    model_lines, context = replay(stim, window)
    for t, (want, got) in enumerate(zip(expect, model_lines)):
        if want != got and not (want >> 70 & 1):
            errors.append(f"cycle {t}: file {want:024x} model {got:024x}")
            break

    # constant latency, at most one beat per source cycle
    last_source = -1
    for t, line in enumerate(expect):
        source = line >> 72
        if source == NO_SOURCE:
            continue
        if t - source != pm.LATENCY:
            errors.append(f"cycle {t}: latency {t - source}")
        if source <= last_source:
            errors.append(f"cycle {t}: source cycle {source} not after {last_source}")
        last_source = source

    # whole symbols between out_sym flags, codeword starts a whole number of frames apart
    beats_in_symbol = None
    symbol_epoch = None
    symbol_acquisition = None
    symbols_since_cw = None
    for t, line in enumerate(expect):
        if line >> 72 == NO_SOURCE:
            continue
        source = line >> 72
        m = 16 << context[source]["order"]
        epoch = context[source]["epoch"]
        if epoch != symbol_epoch:
            beats_in_symbol = None
            symbols_since_cw = None
            symbol_epoch = epoch
        if context[source]["acquisition"] != symbol_acquisition:
            symbols_since_cw = None
            symbol_acquisition = context[source]["acquisition"]
        if line >> 66 & 1:
            if beats_in_symbol is not None and beats_in_symbol != m // 16:
                errors.append(f"cycle {t}: symbol of {16 * beats_in_symbol} data slots, M = {m}")
            beats_in_symbol = 0
            if symbols_since_cw is not None:
                symbols_since_cw += 1
        elif line >> 67 & 1:
            errors.append(f"cycle {t}: out_cw without out_sym")
        if line >> 67 & 1:
            frame = context[source]["frame"]
            if symbols_since_cw is not None and symbols_since_cw % frame:
                errors.append(f"cycle {t}: codeword start {symbols_since_cw} symbols after the last")
            symbols_since_cw = 0
        if beats_in_symbol is not None:
            beats_in_symbol += 1

    # read responses six cycles after their requests
    for t, word in enumerate(stim[:cycles]):
        if word >> 64 & 7 != 0b011 or word >> 60 & 0xF != pm.OP_READ:
            continue
        if t + pm.LATENCY >= cycles:
            continue
        line = expect[t + pm.LATENCY]
        same = (line >> 48 & 0xFFFFFF) == (word >> 32 & 0xFFFFFF) and line >> 60 & 0xF == 2
        accepted = stim[t] >> 66 & 1 and t > 0 and stim[t - 1] >> 66 & 1
        if accepted and (not same or not line >> 65 & 1):
            errors.append(f"cycle {t}: read response missing at cycle {t + pm.LATENCY}")

    # throughput window: every window cycle carries a slot beat, and the data
    # beats sourced in it are M/L of them
    window = [t for t, word in enumerate(stim[:cycles]) if word >> 70 & 1]
    if window:
        if any(stim[t] >> 64 & 7 != 0b101 for t in window):
            errors.append("throughput window holds a cycle without a slot beat")
        sources = {line >> 72 for line in expect if line >> 72 != NO_SOURCE}
        data = sum(1 for t in window if t in sources)
        m = 16 << context[window[0]]["order"]
        share = data / len(window)
        if abs(share - m / (m + m // 4)) > 0.01:
            errors.append(f"throughput window: {share:.4f} data beats per slot beat")
    return cycles, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--case", action="append")
    parser.add_argument("--corrupt", action="store_true",
                        help="shift the source cycle of one expected data beat; the check must fail")
    parser.add_argument("--window", choices=sorted(pm.GUARD_SKIP),
                        help="guard window of every case (default: each case's own)")
    parser.add_argument("--out", help="write the replayed cases here and check them there")
    args = parser.parse_args()
    names = args.case or sorted(name[:-5] for name in os.listdir(args.cases) if name.endswith(".stim"))
    folder = args.cases
    if args.out:
        for name in names:
            write_case(name, args.cases, args.out, args.window or case_window(name))
        folder = args.out
    failed = 0
    for name in names:
        cycles, errors = check_case(name, folder, args.corrupt, args.window or case_window(name))
        status = "FAIL" if errors else "ok"
        print(f"{name:10s} {cycles:7d} cycles {status}")
        for error in errors[:5]:
            print(f"    {error}")
        failed += bool(errors)
    print("MODEL CHECK " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
