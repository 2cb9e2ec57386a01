# Verdicts of the project's own layout checks

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class CannotRun(Exception):
    pass


# Items of one check against the rows of signoff/pending
# A row whose key has no colon belongs to the project's own checks. An item that fails under a listed key is a listed
# miss, and a key of this check that is listed while nothing fails under it is an error.
class Check:

    def __init__(self, name, keys):
        self.name = name
        self.keys = keys
        self.listed = set()
        self.missed = set()
        self.failures = 0
        self.items = 0
        pending = ROOT / "signoff" / "pending"
        if pending.exists():
            for line in pending.read_text().splitlines():
                match = re.match(r"^\s*([^\s#:]+)\s", line)
                if match:
                    self.listed.add(match.group(1))

    def say(self, message):
        print(f"{self.name}: {message}", flush=True)

    def item(self, ok, message, key=None):
        self.items += 1
        if ok:
            self.say(f"pass {message}")
        elif key is not None and key in self.listed:
            self.say(f"listed miss ({key}) {message}")
            self.missed.add(key)
        else:
            self.say(f"FAIL {message}")
            self.failures += 1

    def cannot_run(self, message):
        self.say(f"cannot run: {message}")
        self.say("FAIL")
        sys.exit(1)

    def finish(self):
        for key in self.keys:
            if key in self.listed and key not in self.missed:
                self.item(False, f"signoff/pending lists {key}, but it no longer fails: remove the row")
        self.say(f"{self.items} items, {self.failures} failed, {len(self.missed)} listed misses")
        if self.failures:
            self.say("FAIL")
            sys.exit(1)
        if self.missed:
            self.say(f"OPEN, every miss is listed in signoff/pending ({', '.join(sorted(self.missed))})")
            sys.exit(0)
        self.say("PASS")
        sys.exit(0)


# Run a check so that any error in it fails the check
def run_main(check, body):
    try:
        body()
    except CannotRun as error:
        check.cannot_run(str(error))
    except Exception as error:
        check.cannot_run(f"{type(error).__name__}: {error}")
    check.finish()
