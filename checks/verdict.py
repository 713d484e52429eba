"""Verdicts of the project's own checks against the open rows of signoff/pending."""

import fnmatch
import pathlib
import sys

PENDING = pathlib.Path(__file__).resolve().parent.parent / "signoff" / "pending"


def read_pending(path=PENDING):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text(encoding="utf-8").splitlines():
        parts = line.split(None, 1)
        if not parts or parts[0].startswith("#") or ":" in parts[0]:
            continue
        if len(parts) < 2 or not parts[1].strip():
            continue
        rows[parts[0]] = parts[1].strip()
    return rows


class Verdict:
    """Collects pass and miss lines; a miss that no pending row lists fails the check."""

    def __init__(self, pending_path=PENDING):
        self.pending = read_pending(pending_path)
        self.failed = []
        self.open = []

    def item(self, key, passed, detail):
        if ":" in key:
            raise ValueError(f"own check key {key} must not hold a colon")
        if passed:
            print(f"pass     {key}: {detail}")
            return
        listed = [row for row in self.pending if fnmatch.fnmatchcase(key, row)]
        if listed:
            print(f"pending  {key}: {detail} ({self.pending[listed[0]]})")
            self.open.append(key)
        else:
            print(f"FAIL     {key}: {detail}")
            self.failed.append(key)

    def finish(self):
        if self.failed:
            print(f"{len(self.failed)} miss(es) not listed in signoff/pending: " + ", ".join(self.failed))
            return 1
        if self.open:
            print(f"open: {', '.join(self.open)}")
        return 0


def fail_and_exit(message):
    print(f"FAIL     {message}")
    sys.exit(1)
