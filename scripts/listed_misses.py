# =============================================================================
# listed_misses.py
# Check items whose misses stand in the pending list
# =============================================================================

# A miss of the project's floorplan and target checks stands in the sign-off
# pending list under floorplan_ and the item's name with _ for spaces,
# followed by its reason. The item is still measured and printed, as OPEN.
PREFIX = "floorplan_"


def key(name):
    return PREFIX + name.replace(" ", "_")


def read(path):
    listed = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and fields[0].startswith(PREFIX):
                if len(fields) < 2 or not fields[1].strip():
                    raise ValueError(f"pending row {fields[0]} gives no reason")
                listed[fields[0]] = fields[1].strip()
    return listed


class Report:
    def __init__(self, listed, width):
        self.failed = 0
        self.opened = 0
        self.listed = dict(listed)
        self.width  = width
        self.seen   = set()

    def item(self, name, passed, detail):
        self.seen.add(key(name))
        if key(name) in self.listed and passed:
            verdict, passed = "FAIL", False
            detail += f"; passes, but {key(name)} is listed in the pending list: remove the row"
        elif key(name) in self.listed:
            verdict = "OPEN"
            self.opened += 1
        else:
            verdict = "PASS" if passed else "FAIL"
        print(f"{verdict:<4}  {name:<{self.width}} {detail}")
        if verdict == "FAIL":
            self.failed += 1

    # A row that names no item of the check would cover nothing
    def unmatched(self):
        for name in sorted(set(self.listed) - self.seen):
            self.item(name, False, "listed in the pending list, but the check has no such item")

    def verdict(self):
        return "FAIL" if self.failed else "OPEN" if self.opened else "PASS"
