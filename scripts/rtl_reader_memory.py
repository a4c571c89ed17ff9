#!/usr/bin/env python3
# ============================================================================
# rtl_reader_memory.py : memory of the sign-off RTL reader by module
# ============================================================================

import csv
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


def modules_of(files):
    mods = []
    for f in files:
        if not f.startswith("rtl/"):
            continue
        for m in re.finditer(r"^\s*module\s+(\w+)", open(f).read(), re.M):
            mods.append(m.group(1))
    return mods


def last_pass(log):
    last = ""
    try:
        for line in open(log, errors="replace"):
            m = re.search(r"Executing (.*?)(?: pass)?[ .(]", line)
            if m:
                last = m.group(1).strip()
    except OSError:
        pass
    return last


def main():
    args = sys.argv[1:]
    cap, timeout = 30000, 1800
    for flag in ("--cap-mib", "--timeout"):
        if flag in args:
            i = args.index(flag)
            val = int(args[i + 1])
            del args[i:i + 2]
            if flag == "--cap-mib":
                cap = val
            else:
                timeout = val
    if len(args) < 2:
        sys.exit("usage: rtl_reader_memory.py READ_YS OUT_DIR [--cap-mib N] [--timeout S] [MODULE ...]")
    read_ys, out = args[0], os.path.abspath(args[1])
    script = open(read_ys).read()
    first = script.splitlines()[0]
    files = [w for w in first.split() if w.endswith((".sv", ".v"))]
    mods = args[2:] or modules_of(files)
    os.makedirs(out, exist_ok=True)
    rows = []
    for mod in mods:
        d = os.path.join(out, mod)
        os.makedirs(d, exist_ok=True)
        s = re.sub(r"--top \S+", f"--top {mod}", script, count=1)
        s = re.sub(r"hierarchy -top \S+", f"hierarchy -top {mod}", s)
        s = re.sub(r"write_json \S+", f"write_json {d}/rtl.json", s)
        ys = os.path.join(d, "read.ys")
        open(ys, "w").write(s)
        log = os.path.join(d, "yosys.log")
        t0 = time.time()
        cmd = [sys.executable, os.path.join(HERE, "peak_memory.py"),
               os.path.join(d, "memory.log"), "--cap-mib", str(cap), "--",
               "timeout", str(timeout), "yosys", "-q", "-t", "-L", log, "-s", ys]
        rc = subprocess.call(cmd)
        secs = time.time() - t0
        peak = ""
        for line in open(os.path.join(d, "memory.log")):
            m = re.match(r"# peak (\d+) MiB", line)
            if m:
                peak = m.group(1)
        own = ""
        try:
            for m in re.finditer(r"MEM: ([0-9.]+) MB peak", open(log, errors="replace").read()):
                own = f"{float(m.group(1)):.0f}"
        except OSError:
            pass
        rows.append([mod, peak, own, f"{secs:.0f}", rc, last_pass(log)])
        print(",".join(map(str, rows[-1])), flush=True)
    with open(os.path.join(out, "summary.csv"), "w", newline="") as f:
        w = csv.writer(f)
        w.writerow(["module", "sampled_peak_mib", "reader_peak_mib", "seconds", "exit", "last_pass"])
        w.writerows(rows)
    sys.exit(0 if all(r[4] == 0 for r in rows) else 1)


if __name__ == "__main__":
    main()
