#!/usr/bin/env python3
import os
import re
import sys


def read(path, default=""):
    return open(path).read().strip() if os.path.isfile(path) else default


def seconds(text):
    parts = [float(part) for part in text.split(":")]
    total = 0.0
    for part in parts:
        total = total * 60 + part
    return total


def duration(total):
    hours, rest = divmod(int(round(total)), 3600)
    minutes, rest = divmod(rest, 60)
    return f"{hours}:{minutes:02d}:{rest:02d}"


def step_figures(logs, step):
    text = read(os.path.join(logs, f"{step}.time"))
    if not text:
        return None
    wall = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)", text)
    memory = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    status = re.search(r"Exit status: (\d+)", text)
    return {"started": read(os.path.join(logs, f"{step}.started")),
            "wall": seconds(wall.group(1)) if wall else None,
            "memory": int(memory.group(1)) / 1024 if memory else None,
            "status": int(status.group(1)) if status else None}


def main():
    logs, record, steps = sys.argv[1], sys.argv[2], sys.argv[3:]
    commit = read(os.path.join(logs, "commit"), "unknown")
    changes = [line for line in read(os.path.join(logs, "changes")).splitlines() if line.strip()]
    started = read(os.path.join(logs, "started"), "an unrecorded time")
    tree = "a clean tree" if not changes else \
        f"a tree with uncommitted changes to {len(changes)} file{'s' if len(changes) > 1 else ''}"

    rows = []
    total = 0.0
    peak = 0.0
    stopped = None
    unfinished = []
    for step in steps:
        figures = step_figures(logs, step)
        if figures is None:
            began = read(os.path.join(logs, f"{step}.started"))
            if began:
                # GNU time writes its record only when the step ends
                unfinished.append(step)
                rows.append((step, "no time record (running, or stopped with the run)", began, "", ""))
            else:
                rows.append((step, "not run", "", "", ""))
            continue
        if figures["status"] != 0 and stopped is None:
            stopped = step
        total += figures["wall"] or 0.0
        peak = max(peak, figures["memory"] or 0.0)
        rows.append((step, "passed" if figures["status"] == 0 else f"failed ({figures['status']})",
                     figures["started"],
                     duration(figures["wall"]) if figures["wall"] is not None else "",
                     f"{figures['memory']:,.0f}" if figures["memory"] is not None else ""))

    if unfinished:
        outcome = (f"The run had not ended when this record was written: ``{unfinished[0]}`` started at "
                   f"{read(os.path.join(logs, unfinished[0] + '.started'))} and has no time record yet.")
        if stopped:
            outcome += f" ``{stopped}`` failed before it; its log is build/signoff_make/{stopped}.log."
    elif stopped:
        outcome = f"The run stopped at ``{stopped}``, whose log is build/signoff_make/{stopped}.log."
    elif any(row[1] == "not run" for row in rows):
        outcome = "The run ended before every step had started."
    else:
        outcome = "Every step passed."

    sittings = [line for line in read(os.path.join(logs, "sittings")).splitlines() if line.strip()]
    if len(sittings) > 1:
        sitting = (f" It ran in {len(sittings)} sittings ({', '.join(sittings)}; the later ones with "
                   "SIGNOFF_RESUME=1), so the total is the sum of the steps' wall times, not one stretch.")
    else:
        sitting = ""
    lines = ["make signoff", "============", "",
             f"``make signoff`` ran on commit {commit} in {tree}, from {started}. {outcome}{sitting} "
             "Wall time and peak memory are those of GNU time for each step. Peak memory is the "
             "resident size of the step's largest process.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Step", "     - Result", "     - Started (UTC)", "     - Wall time", "     - Peak memory (MB)"]
    for row in rows + [("all steps", "", "", duration(total), f"{peak:,.0f}")]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    with open(record, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"signoff: record in {record}, {outcome}")


if __name__ == "__main__":
    main()
