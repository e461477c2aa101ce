# Check tally and tool runs

import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BUILD = os.path.join(ROOT, "build", "checks")
THREADS = int(os.environ.get("CHECKS_THREADS", "4"))
TALLIES = []


class Tally:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0
        self.start = time.time()
        TALLIES.append(self)

    # Print each line in one write, since the power sessions report from threads
    def say(self, text):
        print(f"{self.name}: {text}\n", end="", flush=True)

    def check(self, ok, item, text):
        if ok:
            self.passed += 1
            self.say(f"PASS {item}: {text}")
        else:
            self.failed += 1
            self.say(f"FAIL {item}: {text}")
        return ok

    def fail(self, item, text):
        return self.check(False, item, text)

    def note(self, text):
        self.say(f"note: {text}")

    def elapsed(self):
        return time.time() - self.start

    # Close the tally. A check that judged nothing has failed.
    def finish(self):
        if self.passed + self.failed == 0:
            self.fail("checks", "nothing was judged")
        self.say(f"finished in {self.elapsed():.0f} s")
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        sys.exit(1 if self.failed else 0)

    # Stop on a failure that leaves nothing else to judge
    def stop(self, item, text):
        self.fail(item, text)
        self.finish()


# Run a check, failing it on a crash so that it still ends with its tally
def guarded(main, name):
    try:
        main()
    except Exception as error:
        tally = TALLIES[-1] if TALLIES else Tally(name)
        tally.fail("crash", f"{type(error).__name__}: {error}")
        tally.finish()


def build_dir(*parts):
    path = os.path.join(BUILD, *parts)
    os.makedirs(path, exist_ok=True)
    return path


# Name a path from the root, or in full when it lies outside
def relative(path):
    name = os.path.relpath(path, ROOT)
    return os.path.abspath(path) if name.startswith("..") else name


# Run a tool into a log and return its exit status, or None when it cannot start
def run(tally, command, log_path, timeout, label, env=None):
    tally.say(f"running {label} (log {relative(log_path)})")
    if shutil.which(command[0]) is None:
        tally.fail(label, f"{command[0]} is not installed")
        return None
    start = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=timeout,
                                    env=dict(os.environ, **(env or {}))).returncode
        except subprocess.TimeoutExpired:
            tally.fail(label, f"timed out after {timeout} s")
            return None
    tally.say(f"{label} ended with status {status} after {time.time() - start:.0f} s")
    return status


def tail(path, count=15):
    try:
        with open(path, errors="replace") as handle:
            return handle.readlines()[-count:]
    except OSError:
        return []


def openroad_command(script, threads=THREADS):
    return ["openroad", "-no_init", "-threads", str(threads), "-exit", script]

