#!/usr/bin/env python3
# Abstracts against release 1.0

import argparse
import hashlib
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lef_view

ROOT = Path(__file__).resolve().parent.parent.parent
LEVELS = ("qpa_tile", "qpa_array")
DIGITS = 4
PIN_LISTS = {release: ROOT / "tests" / "cases" / "abstracts" / f"qpa_tile_{release}_pins.txt"
             for release in ("1.0", "1.3")}

# Release 1.3 adds the tile's scan chains 4 and 5 each way, and keeps the array's abstract byte for byte.
# Release 1.4 hands over the 1.3 tile and keeps the array's abstract too.
# Release 2.0 lays the tile out again with exactly the pins of the 1.3 tile,
# and keeps the array's abstract.
TILE_SCAN_PINS = [f"{bus}[{index}]" for bus in ("scan_in_e", "scan_out_e", "scan_in_w", "scan_out_w")
                  for index in (4, 5)]
ADDED_PINS = {"1.3": {"qpa_tile": TILE_SCAN_PINS}, "1.4": {"qpa_tile": TILE_SCAN_PINS}}
SAME_BYTES = {"1.3": {"qpa_array"}, "1.4": {"qpa_array"}, "2.0": {"qpa_array"}}

# Release whose pin list holds the tile of a later release
LISTED_TILE = {"1.3": "1.0", "1.4": "1.0", "2.0": "1.3"}


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def recorded_digests(record, level):
    """Checksums that the record gives for the level's LEF, by the name it lists."""
    digests = {}
    for line in Path(record).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2 and not line.startswith("#") and fields[1].endswith(f"/{level}/{level}.lef"):
            digests[fields[1]] = fields[0]
    return digests


def find_reference(record, level, build, new_lef):
    """The first copy of the release's LEF whose checksum matches the record."""
    digests = recorded_digests(record, level)
    if not digests:
        raise ValueError(f"{record} lists no LEF of {level}")
    # Look in release 1.0's folder, then the build folders, then other releases
    folders = [build / "release-1.0", build] + sorted(set(build.glob("release-*")) - {build / "release-1.0"})
    candidates = []
    for folder in folders:
        for name in digests:
            if name.startswith("build/"):
                candidates.append(folder / name.split("/", 1)[1])
            elif folder != build:
                candidates.append(folder / name)
    candidates.append(new_lef)
    wanted = set(digests.values())
    for path in candidates:
        if path.is_file() and sha256(path) in wanted:
            return path
    shown = ", ".join(sorted(digest[:12] for digest in wanted))
    raise FileNotFoundError(f"no copy of the LEF of {level} with checksum {shown} under {build}"
                            f" (make handoff RELEASE=1.0 writes one)")


def outline(path, name):
    """Class, foreign origin, origin and size of one macro, as written."""
    figures = {"CLASS": "", "FOREIGN": "", "ORIGIN": "0 0", "SIZE": ""}
    inside = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:2] == ["MACRO", name]:
            inside = True
        elif not inside or not words:
            continue
        elif words[0] in ("PIN", "OBS") or words[:2] == ["END", name]:
            break
        elif words[0] in figures:
            figures[words[0]] = " ".join(words[1:])
    if not figures["SIZE"]:
        raise ValueError(f"no macro {name} with a SIZE in {path}")
    return figures


def pin_shapes(pin):
    return sorted((rect[0], *(round(value, DIGITS) for value in rect[1:])) for rect in pin.rects)


def shape_text(shape):
    layer, x0, y0, x1, y1 = shape
    return f"{layer} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})"


def compare_pins(new, old, added=(), reference="release 1.0"):
    """Differences of names, directions, uses and shapes, and the number of shapes compared."""
    problems = []
    for name in sorted(set(old) - set(new)):
        problems.append(f"{name} is missing")
    for name in sorted(set(new) - set(old) - set(added)):
        problems.append(f"{name} is new")
    shapes = 0
    for name in sorted(set(new) & set(old)):
        before, after = old[name], new[name]
        if before.direction != after.direction:
            problems.append(f"{name} is {after.direction or 'without direction'} where {reference} has"
                            f" {before.direction}")
        if before.use != after.use:
            problems.append(f"{name} is USE {after.use} where {reference} has {before.use}")
        old_shapes, new_shapes = pin_shapes(before), pin_shapes(after)
        shapes += len(new_shapes)
        if len(old_shapes) != len(new_shapes):
            problems.append(f"{name} has {len(new_shapes)} shapes, {reference} has {len(old_shapes)}")
        elif old_shapes != new_shapes:
            moved = sorted(set(new_shapes) - set(old_shapes))
            was = sorted(set(old_shapes) - set(new_shapes))
            problems.append(f"{name} has {shape_text(moved[0])} where {reference} has {shape_text(was[0])}")
    return problems, shapes


def read_pin_list(path, level):
    """Outline and pins of a level from a pin list that make_pin_list.py wrote."""
    figures = {}
    macro = lef_view.Macro(level)
    pin = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "OUTLINE" and len(words) >= 2:
            figures[words[1]] = " ".join(words[2:])
        elif words[0] == "PIN" and len(words) == 4:
            pin = lef_view.Pin(words[1])
            pin.direction = "" if words[2] == "-" else words[2]
            pin.use = words[3]
            macro.pins[pin.name] = pin
        elif words[0] == "RECT" and len(words) == 6 and pin is not None:
            pin.rects.append((words[1], *map(float, words[2:])))
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()[:60]}")
    if set(figures) != {"CLASS", "FOREIGN", "ORIGIN", "SIZE"} or not macro.pins:
        raise ValueError(f"{path} holds no complete outline and pin list")
    return figures, macro


def overlaps(first, second):
    return (first[0] == second[0] and first[1] < second[3] and second[1] < first[3]
            and first[2] < second[4] and second[2] < first[4])


def added_pin_problems(new, old, added):
    """Added pins that are missing, or whose shapes touch a pin of release 1.0 on the same layer."""
    problems = []
    for name in added:
        if name not in new:
            problems.append(f"{name} is missing from the added pins")
            continue
        for rect in new[name].rects:
            hit = next((other for other in old.values() for shape in other.rects if overlaps(rect, shape)), None)
            if hit is not None:
                problems.append(f"{name} at {shape_text(rect)} overlaps {hit.name}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", help="folder with LEVEL/LEVEL.lef of each level")
    parser.add_argument("--record", default=str(ROOT / "runs" / "12-release-1.0.sha256"),
                        help="checksums of release 1.0, which name its LEF files")
    parser.add_argument("--build", default=str(ROOT / "build"), help="folder searched for a copy of those files")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--report", help="file that lists every difference")
    parser.add_argument("--release", help="release of the views; 1.3 and 1.4 compare the tile with --pin-list and"
                        " may add its new scan pins, and 2.0 compares it with the list of the 1.3 tile")
    parser.add_argument("--pin-list", help="outline and pins that the tile is held to, default the list of release"
                        " 1.0's tile, or of 1.3's for 2.0")
    args = parser.parse_args()
    added_pins = ADDED_PINS.get(args.release, {})
    same_bytes_wanted = SAME_BYTES.get(args.release, set())
    listed = LISTED_TILE.get(args.release)
    pin_list = Path(args.pin_list) if args.pin_list else PIN_LISTS[listed or "1.0"]

    handoff = Path(args.handoff)
    build = Path(args.build)
    print(f"Comparing the abstracts in {handoff} with those of {Path(args.record).name}", flush=True)
    passed = failed = 0
    lines = []

    def result(ok, label, message, problems=()):
        nonlocal passed, failed
        shown = "; ".join(problems[:4]) + (f"; and {len(problems) - 4} more" if len(problems) > 4 else "")
        text = f"{'PASS' if ok else 'FAIL'} {label}: {shown or message}"
        print(text, flush=True)
        lines.append(text)
        if len(problems) > 4:
            lines.extend(f"  {problem}" for problem in problems)
        passed += ok
        failed += not ok

    for level in args.levels:
        new_lef = handoff / level / f"{level}.lef"
        if level == "qpa_tile" and listed:
            try:
                compare_with_list(new_lef, level, pin_list, added_pins.get(level, []), result, listed)
            except Exception as error:
                result(False, f"abstract of {level}", f"could not compare: {error}")
            continue
        try:
            reference = find_reference(args.record, level, build, new_lef)
            print(f"{level}: {new_lef} against {reference} ({sha256(reference)[:12]})", flush=True)
            same_bytes = sha256(new_lef) == sha256(reference)

            # Compare the outline
            new_outline, old_outline = outline(new_lef, level), outline(reference, level)
            problems = [f"{key} {new_outline[key] or 'none'} where release 1.0 has {old_outline[key] or 'none'}"
                        for key in old_outline if new_outline[key] != old_outline[key]]
            size = new_outline["SIZE"].replace(" BY ", " x ")
            result(not problems, f"outline of {level}", f"{size} um, origin {new_outline['ORIGIN']},"
                   f" class {new_outline['CLASS']}, as in release 1.0", problems)

            # Compare every pin with its shapes
            new_macro = lef_view.read_lef(new_lef).get(level)
            old_macro = lef_view.read_lef(reference).get(level)
            if new_macro is None or old_macro is None:
                raise ValueError(f"no macro {level} in {new_lef if new_macro is None else reference}")
            problems, shapes = compare_pins(new_macro.pins, old_macro.pins)
            result(not problems, f"pins of {level}",
                   f"{len(new_macro.pins)} pins and {shapes} shapes with the names, directions, layers and"
                   f" places of release 1.0{', file equal byte for byte' if same_bytes else ''}", problems)
            if level in same_bytes_wanted:
                result(same_bytes, f"bytes of {level}", f"{new_lef.name} equal byte for byte to release 1.0's"
                       if same_bytes else f"{new_lef.name} differs from release 1.0's {reference}")
        except Exception as error:
            result(False, f"abstract of {level}", f"could not compare: {error}")

    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


def compare_with_list(new_lef, level, pin_list, added, result, release="1.0"):
    """The outline and every pin of an earlier release from its pin list, and exactly the added pins besides."""
    print(f"{level}: {new_lef} against {pin_list.name}, with {len(added)} added pins allowed", flush=True)
    old_outline, old_macro = read_pin_list(pin_list, level)
    named = f"release {release}"

    # Compare the outline
    new_outline = outline(new_lef, level)
    problems = [f"{key} {new_outline[key] or 'none'} where {named} has {old_outline[key] or 'none'}"
                for key in old_outline if new_outline[key] != old_outline[key]]
    size = new_outline["SIZE"].replace(" BY ", " x ")
    result(not problems, f"outline of {level}", f"{size} um, origin {new_outline['ORIGIN']},"
           f" class {new_outline['CLASS']}, as in {named}", problems)

    # Compare every pin of the earlier release
    new_macro = lef_view.read_lef(new_lef).get(level)
    if new_macro is None:
        raise ValueError(f"no macro {level} in {new_lef}")
    problems, shapes = compare_pins(new_macro.pins, old_macro.pins, added, named)
    kept = len(set(new_macro.pins) & set(old_macro.pins))
    others = "no other pin but the added ones" if added else "and no other pin"
    result(not problems, f"pins of {level}", f"{kept} pins of {named} and their {shapes} shapes with the"
           f" names, directions, layers and places of {named}, {others}", problems)
    if not added:
        return

    # Name the added pins and where they are
    problems = added_pin_problems(new_macro.pins, old_macro.pins, added)
    places = "; ".join(f"{name} {shape_text(pin_shapes(new_macro.pins[name])[0])}"
                       for name in added if name in new_macro.pins and new_macro.pins[name].rects)
    result(not problems, f"added pins of {level}", f"{len(added)} scan pins clear of every pin of release 1.0:"
           f" {places}", problems)


if __name__ == "__main__":
    sys.exit(main())
