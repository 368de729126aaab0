"""The verdict lines of the view checks: PASS or FAIL a check, with up to ten details, and a count at the end."""


class Verdicts:
    def __init__(self, sort_details=False):
        self.sort_details = sort_details
        self.failures = []
        self.passes = 0

    def __call__(self, ok, text, details=()):
        shown = sorted(details) if self.sort_details else list(details)
        print(("PASS  " if ok else "FAIL  ") + text)
        for detail in shown[:10]:
            print("      " + detail)
        if len(shown) > 10:
            print(f"      and {len(shown) - 10} more")
        if ok:
            self.passes += 1
        else:
            self.failures.append(text)

    def summary(self, what):
        """Prints the count and gives the exit status."""
        print(f"{what}: {self.passes} passed, {len(self.failures)} failed")
        return 1 if self.failures else 0
