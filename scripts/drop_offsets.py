#!/usr/bin/env python3
# Static drop over the bump array's offsets

import argparse
import math
import os
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")
MAX_REFINE_ROUNDS = 6


class SweepError(Exception):
    pass


def normal(x, y, pitch):
    """The origin of the same array within x in [0, 2 pitch), y in [0, pitch).

    The VDD lattice repeats under shifts of (2 pitch, 0) and (pitch, pitch),
    and a shift of (pitch, 0) swaps the nets, so these origins cover every
    offset, swaps included.
    """
    shift = math.floor(y / pitch + 1e-9)
    x -= shift * pitch
    y -= shift * pitch
    x %= 2 * pitch
    if x > 2 * pitch - 1e-6:
        x = 0.0
    return (round(x, 3), round(y, 3))


def point(x, y):
    return (round(float(x), 3), round(float(y), 3))


def tag(origin):
    return f"{origin[0]:.3f}_{origin[1]:.3f}"


def read_results(path):
    """Drop of each net at each origin of one results file."""
    results = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 3 + 2 * 8 or words[0] != "origin":
            raise SweepError(f"{path}:{number}: unparsed line: {line}")
        origin = point(words[1], words[2])
        entry = {}
        for index in range(2):
            net, bumps, fed, percent, millivolts, inst, x, y = words[3 + 8 * index:11 + 8 * index]
            if net != NETS[index]:
                raise SweepError(f"{path}:{number}: expected {NETS[index]}, found {net}")
            entry[net] = {"bumps": int(bumps), "fed": int(fed), "percent": float(percent),
                          "millivolts": float(millivolts), "inst": inst, "x": float(x), "y": float(y)}
        results[origin] = entry
    return results


def worst_of(entry):
    return max(entry[net]["percent"] for net in NETS)


def ranked(results):
    """Origins from the worst drop down; ties go to the lower y, then x."""
    return sorted(results, key=lambda origin: (-worst_of(results[origin]), origin[1], origin[0]))


def run_round(name, origins, args, macro_mw, out):
    """Solve the origins in parallel sessions and return their results."""
    round_dir = out / name
    round_dir.mkdir(parents=True, exist_ok=True)
    groups = [origins[index::args.sessions] for index in range(args.sessions)]
    groups = [group for group in groups if group]
    print(f"drop offsets: {name}: {len(origins)} origins in {len(groups)} sessions", flush=True)
    started = time.time()
    sessions = []
    for index, group in enumerate(groups):
        session_dir = round_dir / f"session{index}"
        session_dir.mkdir(exist_ok=True)
        (session_dir / "results.txt").unlink(missing_ok=True)
        (session_dir / "origins.txt").write_text("".join(f"{x:.3f} {y:.3f}\n" for x, y in group))
        environment = dict(os.environ, DROP_ORIGINS=str(session_dir / "origins.txt"), DROP_OUT=str(session_dir),
                           DROP_MACRO_MW=macro_mw, DROP_KEEP_MAPS=args.keep_maps)
        log = open(session_dir / "session.log", "w")
        process = subprocess.Popen(shlex.split(args.session), env=environment, stdout=log, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL)
        sessions.append((process, session_dir, log, group))
    results = {}
    failed = []
    for process, session_dir, log, group in sessions:
        try:
            code = process.wait(timeout=max(args.timeout - (time.time() - started), 1))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            code = "a time-out"
        log.close()
        text = (session_dir / "session.log").read_text(errors="replace")
        if code != 0 or "drop: done" not in text:
            failed.append(f"{session_dir} ended with {code}, see session.log")
            continue
        found = read_results(session_dir / "results.txt")
        missing = [origin for origin in group if origin not in found]
        if missing:
            failed.append(f"{session_dir} has no result for {len(missing)} origins, the first {missing[0]}")
        results.update(found)
    if failed:
        raise SweepError("; ".join(failed))
    print(f"drop offsets: {name}: done in {time.time() - started:.0f} s", flush=True)
    return results


def grid(low, high, step):
    count = int(math.floor((high - low) / step + 1e-6))
    return [round(low + index * step, 3) for index in range(count + 1)]


def sweep(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "report.txt").unlink(missing_ok=True)
    if "BUMP_PITCH" not in os.environ:
        raise SweepError("BUMP_PITCH is not set")
    pitch = float(os.environ["BUMP_PITCH"])
    limits = tomllib.loads(Path(args.limits).read_text())
    try:
        macro_mw = " ".join(f"{name}={value}" for name, value in limits["power"]["macro_mw"].items())
        limit = float(limits["limits"]["ir_drop_pct"])
    except KeyError as error:
        raise SweepError(f"{args.limits} has no {error}")
    if args.window < args.coarse_step / 2:
        raise SweepError(f"a refined window of +-{args.window:g} um leaves offsets between the {args.coarse_step:g} um "
                         f"coarse points unsolved")
    started = time.time()

    # Coarse grid over one period, with the named origins
    coarse = [normal(x, y, pitch) for y in grid(0, pitch - args.coarse_step, args.coarse_step)
              for x in grid(0, 2 * pitch - args.coarse_step, args.coarse_step)]
    also = [normal(float(x), float(y), pitch) for x, y in (item.split(",") for item in args.also)]
    also = list(dict.fromkeys(also))
    planned = list(dict.fromkeys(coarse + also))
    results = run_round("coarse", planned, args, macro_mw, out)

    # Refine around the worst few until their windows are solved
    for round_number in range(1, MAX_REFINE_ROUNDS + 1):
        centres = ranked(results)[:args.refine]
        steps = int(round(args.window / args.fine_step))
        wanted = []
        for centre_x, centre_y in centres:
            for dy in range(-steps, steps + 1):
                for dx in range(-steps, steps + 1):
                    origin = normal(centre_x + dx * args.fine_step, centre_y + dy * args.fine_step, pitch)
                    if origin not in results and origin not in wanted:
                        wanted.append(origin)
        if not wanted:
            break
        planned += wanted
        results.update(run_round(f"refine{round_number}", wanted, args, macro_mw, out))
    else:
        raise SweepError(f"the worst offsets still moved after {MAX_REFINE_ROUNDS} rounds of refinement")

    missing = [origin for origin in planned if origin not in results]
    if missing:
        raise SweepError(f"{len(missing)} planned origins have no result, the first {missing[0]}")
    write_report(args, out, results, coarse, also, pitch, limit, time.time() - started)


def write_report(args, out, results, coarse, also, pitch, limit, seconds):
    order = ranked(results)
    worst = order[0]
    lines = [f"Static drop over the bump array's offsets, {args.title}",
             f"Origin: centre of a VDD bump in um from the die's lower-left corner, x in [0, {2 * pitch:g}), "
             f"y in [0, {pitch:g})",
             f"Solved {len(results)} origins in {seconds:.0f} s, {args.sessions} sessions",
             ""]
    for net in NETS:
        entry = results[worst][net]
        lines.append(f"worst {net}: {entry['percent']:.4f} % ({entry['millivolts']:.2f} mV) at {entry['inst']} "
                     f"({entry['x']:.2f}, {entry['y']:.2f}), {entry['fed']} of {entry['bumps']} bumps fed")
    lines.append(f"worst offset: origin {worst[0]:.3f} {worst[1]:.3f}, {worst_of(results[worst]):.4f} % "
                 f"(limit {limit:g} % at full load)")
    for origin in also:
        lines.append(f"at origin {origin[0]:.3f} {origin[1]:.3f}: VDD {results[origin]['VDD']['percent']:.4f} %, "
                     f"VSS {results[origin]['VSS']['percent']:.4f} %")
    lines.append("")

    # Coarse maps, one per net
    xs = sorted({x for x, _ in coarse})
    ys = sorted({y for _, y in coarse}, reverse=True)
    for net in NETS:
        lines.append(f"{net} drop in % on the coarse grid (rows y, columns x)")
        lines.append("   y \\ x " + "".join(f"{x:7.1f}" for x in xs))
        for y in ys:
            lines.append(f"{y:8.1f} " + "".join(f"{results[(x, y)][net]['percent']:7.3f}" for x in xs))
        lines.append("")

    # Every origin, worst first
    lines.append("    x        y   VDD %    VDD mV  VSS %    VSS mV   worst %")
    for origin in order:
        entry = results[origin]
        lines.append(f"{origin[0]:7.3f} {origin[1]:7.3f} {entry['VDD']['percent']:7.4f} {entry['VDD']['millivolts']:8.2f} "
                     f"{entry['VSS']['percent']:7.4f} {entry['VSS']['millivolts']:8.2f} {worst_of(entry):8.4f}")
    (out / "results.txt").write_text("".join(
        f"origin {x:.3f} {y:.3f} " + " ".join(
            f"{net} {e[net]['bumps']} {e[net]['fed']} {e[net]['percent']:.4f} {e[net]['millivolts']:.3f} "
            f"{e[net]['inst']} {e[net]['x']:.2f} {e[net]['y']:.2f}" for net in NETS) + "\n"
        for (x, y), e in ((origin, results[origin]) for origin in order)))
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:9]))
    print(f"drop offsets: wrote {out / 'report.txt'}")


def read_sweep(out):
    """Results of a finished sweep, after checking that every planned origin has one."""
    report = out / "report.txt"
    if not report.exists():
        raise SweepError(f"no {report}, the sweep did not finish")
    results = read_results(out / "results.txt")
    planned = set()
    for origins in sorted(out.glob("*/session*/origins.txt")):
        planned.update(point(*line.split()) for line in origins.read_text().splitlines())
    if not planned:
        raise SweepError(f"{out} holds no planned origins")
    missing = sorted(planned - set(results))
    if missing:
        raise SweepError(f"{out} has no result for {len(missing)} planned origins, the first {missing[0]}")
    return results


def points_of(path):
    """The feed point lines of a power source file, without its comments."""
    return [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]


def feed_points(out, origin):
    found = sorted(out.glob(f"*/session*/sources/{tag(origin)}.toml"))
    if not found:
        raise SweepError(f"no feed points of origin {origin} in {out}")
    return found[0]


def check(args):
    out = Path(args.out)
    results = read_sweep(out)
    worst = ranked(results)[0]
    sources = feed_points(out, worst)
    committed = Path(args.committed)
    if not committed.exists():
        raise SweepError(f"no {committed}")
    print(f"drop offsets: {len(results)} origins, the worst {worst[0]:.3f} {worst[1]:.3f} at "
          f"{worst_of(results[worst]):.4f} %, feed points {sources}")
    if points_of(committed) != points_of(sources):
        named = [line[2:] for line in committed.read_text().splitlines() if line.startswith("# VDD bump centred")]
        raise SweepError(f"{committed} holds other feed points than the worst origin's "
                         f"({named[0] if named else 'it names no origin'})")
    print(f"drop offsets: PASS, {committed} holds the worst origin's feed points")


def sources(args):
    out = Path(args.out)
    order = ranked(read_sweep(out))
    print(feed_points(out, order[0] if args.which == "worst" else order[-1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("sweep", help="solve the drop over the offsets and write the report")
    run.add_argument("--out", required=True)
    run.add_argument("--session", required=True, help="command line of one solver session")
    run.add_argument("--sessions", type=int, default=4)
    run.add_argument("--limits", required=True, help="the sign-off limits, for the macro powers and the drop limit")
    run.add_argument("--title", default="")
    run.add_argument("--coarse-step", type=float, default=10.0)
    run.add_argument("--fine-step", type=float, default=2.5)
    run.add_argument("--refine", type=int, default=4, help="coarse offsets to refine around")
    run.add_argument("--window", type=float, default=7.5, help="half width of a refined window")
    run.add_argument("--also", nargs="*", default=[], help="origins x,y to solve as well")
    run.add_argument("--timeout", type=float, default=2400.0)
    run.add_argument("--keep-maps", default="0", help="1 keeps each origin's sources and voltage maps")
    verify = commands.add_parser("check", help="fail unless the committed feed points are the worst origin's")
    verify.add_argument("--out", required=True)
    verify.add_argument("--committed", required=True)
    find = commands.add_parser("sources", help="print the feed point file of the worst or the least drop")
    find.add_argument("--out", required=True)
    find.add_argument("--which", choices=("worst", "least"), required=True)
    args = parser.parse_args()
    try:
        {"sweep": sweep, "check": check, "sources": sources}[args.command](args)
    except (SweepError, OSError, ValueError) as error:
        print(f"drop offsets: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
