#!/usr/bin/env python3
"""Memory budget for the steps that make runs side by side"""

import fcntl
import os
import signal
import subprocess
import sys
import time

USAGE = "usage: memory_budget.py GB COMMAND [ARGUMENT ...]"


def total_gb():
    with open(os.environ.get("MEMINFO", "/proc/meminfo")) as meminfo:
        for line in meminfo:
            if line.startswith("MemTotal:"):
                return int(line.split()[1]) / 1048576.0
    raise SystemExit("memory budget: FAIL cannot read MemTotal")


def budget_gb():
    # The runs together may hold 60% of the machine, which leaves room for the steps that hold no
    # share and keeps the peak under the three quarters that make signoff allows.
    value = os.environ.get("MEMORY_BUDGET_GB")
    if value is None:
        return int(0.60 * total_gb())
    if not value.isdigit() or int(value) < 1:
        raise SystemExit(f"memory budget: FAIL MEMORY_BUDGET_GB '{value}' is not a whole number of GB")
    return int(value)


def take_shares(folder, count, total):
    # Take count free shares of one GB each, or none
    taken = []
    for index in range(total):
        handle = open(os.path.join(folder, f"share-{index:03d}"), "w")
        try:
            fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
        except BlockingIOError:
            handle.close()
            continue
        taken.append(handle)
        if len(taken) == count:
            return taken
    for handle in taken:
        handle.close()
    return []


def main():
    if len(sys.argv) < 3 or not sys.argv[1].isdigit() or int(sys.argv[1]) < 1:
        print(USAGE, file=sys.stderr)
        return 2
    need = int(sys.argv[1])
    command = sys.argv[2:]

    # A step inside another one, such as a planted fault's command in a sign-off run, counts within
    # the share of the outer step. Waiting at the gate there could wait on the outer step itself.
    if os.environ.get("MEMORY_BUDGET_HELD"):
        os.execvp(command[0], command)
    total = budget_gb()
    if need > total:
        print(f"memory budget: FAIL {need} GB asked for, the budget is {total} GB", file=sys.stderr)
        return 1
    folder = os.environ.get("MEMORY_BUDGET_DIR", "build/.memory")
    os.makedirs(folder, exist_ok=True)

    # Wait in turn at the gate, so that a large step is not passed over by small ones, until the
    # shares are free. A share is freed when its holder ends, also when it is killed.
    started = time.time()
    with open(os.path.join(folder, "gate"), "w") as gate:
        fcntl.flock(gate, fcntl.LOCK_EX)
        while True:
            shares = take_shares(folder, need, total)
            if shares:
                break
            time.sleep(5)
        fcntl.flock(gate, fcntl.LOCK_UN)
    waited = time.time() - started
    print(f"memory budget: {need} GB of {total} GB after {waited:.0f} s for {' '.join(command)[:120]}",
          file=sys.stderr, flush=True)

    # Run the step with its shares held, and pass a stop on to it
    child = subprocess.Popen(command, env=dict(os.environ, MEMORY_BUDGET_HELD=str(need)))
    for stop in (signal.SIGTERM, signal.SIGINT, signal.SIGHUP):
        signal.signal(stop, lambda number, frame: child.send_signal(number))
    status = child.wait()
    for handle in shares:
        handle.close()
    return status if status >= 0 else 128 - status


if __name__ == "__main__":
    sys.exit(main())
