#!/usr/bin/env python3
import os
import re
import sys
from datetime import datetime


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


def moment(text):
    """A UTC time as the Makefile writes it, with or without seconds."""
    for form in ("%Y-%m-%dT%H:%M:%SZ", "%Y-%m-%dT%H:%MZ"):
        try:
            return datetime.strptime(text, form)
        except ValueError:
            pass
    return None


def step_figures(logs, step):
    text = read(os.path.join(logs, f"{step}.time"))
    if not text:
        return None
    wall = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)", text)
    memory = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    status = re.search(r"Exit status: (\d+)", text)
    return {"started": read(os.path.join(logs, f"{step}.started")),
            "ended": read(os.path.join(logs, f"{step}.ended")),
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
    spans = []
    for step in steps:
        figures = step_figures(logs, step)
        if figures is None:
            began = read(os.path.join(logs, f"{step}.started"))
            if began:
                # GNU time writes its record only when the step ends
                unfinished.append(step)
                rows.append((step, "no time record (running, or stopped with the run)", began, "", "", ""))
            else:
                rows.append((step, "not run", "", "", "", ""))
            continue
        if figures["status"] != 0 and stopped is None:
            stopped = step
        total += figures["wall"] or 0.0
        peak = max(peak, figures["memory"] or 0.0)
        spans.append((moment(figures["started"]), moment(figures["ended"])))
        rows.append((step, "passed" if figures["status"] == 0 else f"failed ({figures['status']})",
                     figures["started"], figures["ended"],
                     duration(figures["wall"]) if figures["wall"] is not None else "",
                     f"{figures['memory']:,.0f}" if figures["memory"] is not None else ""))

    if unfinished:
        running = ", ".join(f"``{step}`` (from {read(os.path.join(logs, step + '.started'))})" for step in unfinished)
        outcome = (f"The run had not ended when this record was written: {running} "
                   f"{'has' if len(unfinished) == 1 else 'have'} no time record yet.")
        if stopped:
            outcome += f" ``{stopped}`` failed before it; its log is build/signoff_make/{stopped}.log."
    elif stopped:
        outcome = f"The run stopped at ``{stopped}``, whose log is build/signoff_make/{stopped}.log."
    elif any(row[1] == "not run" for row in rows):
        outcome = "The run ended before every step had started."
    else:
        outcome = "Every step passed."

    # a sitting's line: its start, and since the resume by stamps, its commit
    sittings = [line.split() for line in read(os.path.join(logs, "sittings")).splitlines() if line.strip()]
    if len(sittings) > 1:
        named = [f"{fields[0]} on {fields[1][:7]}" if len(fields) > 1 else fields[0] for fields in sittings]
        sitting = (f" It ran in {len(sittings)} sittings ({', '.join(named)}; the later ones with "
                   "SIGNOFF_RESUME=1, which keeps a finished step while its stamp, the content of what "
                   "it reads, is unchanged; the list below the table).")
    else:
        sitting = ""
    # Steps ran side by side, so the run's wall time is the span of each
    # sitting, from its start to the end of its last step, added up.
    starts = sorted(moment(fields[0]) for fields in sittings if moment(fields[0]))
    elapsed = 0.0
    for index, begin in enumerate(starts):
        limit = starts[index + 1] if index + 1 < len(starts) else None
        ends = [end for start, end in spans if start and end and start >= begin and (limit is None or start < limit)]
        if ends:
            elapsed += (max(ends) - begin).total_seconds()
    memory_lines = read(os.path.join(logs, "memory")).splitlines()
    machine = [int(line.split()[1]) for line in memory_lines if len(line.split()) == 2 and line.split()[1].isdigit()]
    if machine:
        summary = (f" The sittings' spans add up to {duration(elapsed)} of wall time; the steps' own wall "
                   f"times add up to {duration(total)}. The machine's memory in use, sampled every 30 s "
                   f"during the steps ({len(machine)} samples, anything else running on the machine included), "
                   f"peaked at {max(machine):,} MB.")
    else:
        summary = (f" The steps' own wall times add up to {duration(total)}; this run kept no memory "
                   "samples, so its span and the machine's peak are not recorded.")
    lines = ["make signoff", "============", "",
             f"``make signoff`` ran on commit {commit} in {tree}, from {started}. {outcome}{sitting}{summary} "
             "A step's wall time and peak memory are those of GNU time; its peak memory is the "
             "resident size of its largest process.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Step", "     - Result", "     - Started (UTC)", "     - Ended (UTC)", "     - Wall time", "     - Peak memory (MB)"]
    for row in rows + [("all steps, one after another", "", "", "", duration(total), f"{peak:,.0f}")]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    # what was done to the run from outside it, written to the step folder's notes
    notes = [line for line in read(os.path.join(logs, "notes")).splitlines() if line.strip()]
    if notes:
        lines += ["", "Done to the run from outside it, as noted in its step folder:", ""]
        lines += [f"- {line}" for line in notes]
    resumed = [line for line in read(os.path.join(logs, "resumed")).splitlines() if line.strip()]
    if resumed:
        lines += ["", "What each resumed sitting kept and did again, as make signoff logged it:", "", "::", ""]
        lines += [f"   {line}" for line in resumed]
    with open(record, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"signoff: record in {record}, {outcome}")


if __name__ == "__main__":
    main()
