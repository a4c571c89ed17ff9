#!/usr/bin/env python3
# ============================================================================
# peak_memory.py : resident memory of a command's whole process tree
# ============================================================================

import subprocess
import sys
import time

import psutil


def tree_rss(proc):
    total = 0
    top = (0, "")
    try:
        procs = [proc] + proc.children(recursive=True)
    except psutil.Error:
        return 0, top
    for p in procs:
        try:
            rss = p.memory_info().rss
            total += rss
            if rss > top[0]:
                top = (rss, " ".join(p.cmdline())[:160])
        except psutil.Error:
            continue
    return total, top


def main():
    args = sys.argv[1:]
    cap = None
    if len(args) > 2 and args[1] == "--cap-mib":
        cap = int(args[2]) * 2**20
        del args[1:3]
    if len(args) < 3 or args[1] != "--":
        sys.exit("usage: peak_memory.py LOG [--cap-mib N] -- COMMAND [ARG ...]")
    log_path, cmd = args[0], args[2:]
    capped = False
    start = time.time()
    child = subprocess.Popen(cmd)
    proc = psutil.Process(child.pid)
    peak, peak_t, peak_top = 0, 0.0, ""
    with open(log_path, "w") as log:
        log.write("# seconds total_MiB largest_MiB largest_command\n")
        while child.poll() is None:
            total, top = tree_rss(proc)
            t = time.time() - start
            if total > peak:
                peak, peak_t, peak_top = total, t, top[1]
            log.write(f"{t:.0f} {total / 2**20:.0f} {top[0] / 2**20:.0f} {top[1]}\n")
            log.flush()
            if cap is not None and total > cap and not capped:
                capped = True
                for p in [proc] + proc.children(recursive=True):
                    try:
                        p.kill()
                    except psutil.Error:
                        pass
            time.sleep(1)
        rc = child.returncode
        rc = 128 - rc if rc < 0 else rc
        t = time.time() - start
        log.write(f"# peak {peak / 2**20:.0f} MiB at {peak_t:.0f} s of {t:.0f} s; "
                  f"exit {rc}{'; killed at the cap' if capped else ''}; largest then: {peak_top}\n")
    print(f"peak {peak / 2**20:.0f} MiB at {peak_t:.0f} s of {t:.0f} s; exit {rc}",
          file=sys.stderr)
    sys.exit(rc)


if __name__ == "__main__":
    main()
