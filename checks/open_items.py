#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# open_items.py   Own-check rows of the open-items list
# -----------------------------------------------------------------------------

import os

PENDING = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")

# A row for an own check is keyed by its rule alone, a key without a colon;
# keys with a colon are the sign-off command's.


class OpenItems:
    """Rules that the open-items list holds unmet, each with its reason."""

    def __init__(self, path=PENDING):
        self.reasons = {}
        self.judged = {}
        if not os.path.exists(path):
            return
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                key, _, reason = text.partition(" ")
                if ":" in key:
                    continue
                if not reason.strip():
                    raise ValueError(f"{path}:{number}: {key} gives no reason")
                self.reasons[key] = reason.strip()

    def listed(self, rule, failed):
        """The reason when a failed rule is listed, else None."""
        self.judged[rule] = failed
        if failed and rule in self.reasons:
            return self.reasons[rule]
        return None

    def stale(self):
        """Listed rules that this check judged and found met."""
        return sorted(rule for rule in self.reasons if rule in self.judged and not self.judged[rule])
