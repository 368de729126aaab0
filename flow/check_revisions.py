import os
import sys

from check_floorplan import read_def, read_sizes


def macros(design, classes):
    found = {}
    for name, (master, place) in design["components"].items():
        if classes.get(master, "").startswith("BLOCK"):
            found[name] = (master, place)
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_revisions.py BASE.def FINAL.def")
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    _, classes = read_sizes(platform)
    layouts = []
    for path in sys.argv[1:]:
        design = read_def(path)
        if "COMPONENTS" not in design["sections"]:
            sys.exit(f"FAIL  {path}: no complete COMPONENTS section")
        layouts.append((path, macros(design, classes)))
    (base_path, base), (final_path, final) = layouts

    # MACROS BY NAME
    failed = 0
    if not base:
        print(f"FAIL  {base_path}: no macro found")
        failed += 1
    for name in sorted(set(base) | set(final)):
        if name not in final:
            print(f"FAIL  {name}: in {base_path} only")
        elif name not in base:
            print(f"FAIL  {name}: in {final_path} only")
        elif base[name] != final[name]:
            print(f"FAIL  {name}: {base[name]} in the base, {final[name]} in the final revision")
        else:
            continue
        failed += 1

    # An unplaced macro has no origin to compare, so it fails even when both layouts leave it so.
    unplaced = sorted(name for name, (_, place) in base.items() if place is None)
    for name in unplaced:
        print(f"FAIL  {name}: not placed")
    failed += len(unplaced)
    print(f"{'PASS' if failed == 0 else 'FAIL'}  macros  {len(base)} in the base, {len(final)} in the final revision, "
          f"compared by name, master, origin and orientation, {failed} differing")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
