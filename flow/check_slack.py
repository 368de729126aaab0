import re
import sys

# STAGES AND THEIR PENDING KEYS
KEYS = {
    "max": "placed_setup_slack",
    "min": "placed_hold_slack",
}

# Placed setup slack may miss by up to 5% of the period (847 ps) before detailed routing starts, since the
# tree, the repairs on routed wires and the ECO stage still close it; hold must be met.
FLOORS = {
    "max": -0.05 * 847.0,
    "min": 0.0,
}


def read_slack(path):
    slack = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"worst slack (max|min) (\S+)", line)
            if match:
                slack[match.group(1)] = float(match.group(2))
    missing = [kind for kind in KEYS if kind not in slack]
    if missing:
        sys.exit(f"FAIL {path}: no worst slack for {', '.join(missing)}")
    return slack


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_slack.py SLACK_REPORT PENDING")
    slack = read_slack(sys.argv[1])
    pending = read_pending(sys.argv[2])
    failed = 0
    for kind, key in KEYS.items():
        value = slack[kind]
        if value >= FLOORS[kind]:
            print(f"PASS {key}: {value:.1f} ps (at least {FLOORS[kind]:.1f})")
        elif key in pending:
            print(f"OPEN {key}: {value:.1f} ps, listed in {sys.argv[2]}")
        else:
            print(f"FAIL {key}: {value:.1f} ps, not listed in {sys.argv[2]}")
            failed += 1
    sys.exit(1 if failed else 0)


main()
