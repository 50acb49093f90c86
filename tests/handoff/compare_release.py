#!/usr/bin/env python3
# Rebuilt release against its recorded checksums

import argparse
import fnmatch
import hashlib
import re
import struct
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# GDSII records that carry the time of writing: BGNLIB and BGNSTR
DATED_RECORDS = {0x0102, 0x0502}


def sha256(data):
    return hashlib.sha256(data).hexdigest()


def undated_gds(data):
    """The stream with the dates of its library and cells set to zero."""
    out = bytearray()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise ValueError(f"bad GDS record at byte {position}")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        out += record
        position += length
    return bytes(out)


def plain_read_back(data):
    """The read-back report without its folder names and run time."""
    text = re.sub(r"/\S*/handoff\.new", "HANDOFF", data.decode())
    return re.sub(r"^Finished in \d+ s$", "Finished in N s", text, flags=re.M).encode()


# Forms of a file that leave out what differs from run to run
PLAIN = {".gds": undated_gds, "read_back.txt": plain_read_back}


def plain_form(name):
    for ending, function in PLAIN.items():
        if name.endswith(ending):
            return function
    return None


# Build files that a release's views are made from
BUILD_FILES = ["qpa_tile/6_final.def", "qpa_tile/6_final.gds", "qpa_tile/6_final.odb", "qpa_tile/6_final.v",
               "qpa_tile/6_final.spef", "qpa_tile/qpa_tile.lef", "qpa_tile/qpa_tile_slow.lib",
               "qpa_tile/qpa_tile_typical.lib", "qpa_tile/qpa_tile_fast.lib", "qpa_array/6_final.def",
               "qpa_array/6_final.gds", "qpa_array/6_final.odb", "qpa_array/6_final.v", "qpa_array/6_final.spef"]


def write_record(record, folder, header):
    """Write the checksums of a release folder's build files and views."""
    names = [f"build/{name}" for name in BUILD_FILES]
    names += sorted(f"handoff/{path.relative_to(folder / 'handoff')}" for path in (folder / "handoff").rglob("*")
                    if path.is_file() and path.name not in ("SHA256SUMS", "manifest.json"))
    lines = [f"# {line}" if line else "#" for line in header.splitlines()]
    for name in names:
        relative = name.split("/", 1)[1] if name.startswith("build/") else name
        path = folder / relative
        if not path.exists():
            print(f"FAIL {name}: missing")
            return 1
        data = path.read_bytes()
        form = plain_form(name)
        plain = f"  {sha256(form(data))}" if form else ""
        lines.append(f"{sha256(data)}  {name}{plain}")
    Path(record).write_text("\n".join(lines) + "\n")
    print(f"Wrote {len(names)} checksums of {folder} into {record}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare a rebuilt release with its recorded checksums")
    parser.add_argument("record", help="checksum file of the release, as kept in runs/")
    parser.add_argument("--build", required=True, help="release folder whose build/ and handoff/ entries are read")
    parser.add_argument("--write", metavar="HEADER", help="write the record from the folder, with this header")
    parser.add_argument("--handoff", help="folder that the record's handoff/ entries are read from, default"
                        " BUILD/handoff")
    parser.add_argument("--only", nargs="+", metavar="PATTERN",
                        help="compare only the recorded names that match one of these patterns, such as"
                        " 'handoff/qpa_tile/*'")
    args = parser.parse_args()
    folder = Path(args.build)
    handoff = Path(args.handoff) if args.handoff else folder / "handoff"
    if args.write:
        return write_record(args.record, folder, args.write)

    passed = failed = 0
    entries = []
    for line in Path(args.record).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        entries.append((fields[0], fields[1], fields[2] if len(fields) > 2 else None))
    if args.only:
        entries = [entry for entry in entries if any(fnmatch.fnmatchcase(entry[1], pattern) for pattern in args.only)]
    if not entries:
        print(f"no checksums in {args.record}" + (f" match {' '.join(args.only)}" if args.only else ""))
        print("0 passed, 1 failed")
        return 1
    print(f"Comparing {len(entries)} files of {folder} with {args.record}", flush=True)

    for digest, name, plain_digest in entries:
        if name.startswith("build/"):
            path = folder / name.split("/", 1)[1]
        elif name.startswith("handoff/"):
            path = handoff / name.split("/", 1)[1]
        else:
            path = folder / name
        if not path.exists():
            print(f"FAIL {name}: missing")
            failed += 1
            continue
        data = path.read_bytes()
        if sha256(data) == digest:
            print(f"PASS {name}: equal")
            passed += 1
            continue

        # Compare the plain forms where the file holds a date, a folder or a run time
        form = plain_form(name)
        if form and plain_digest and sha256(form(data)) == plain_digest:
            what = "dates of its library and cells" if name.endswith(".gds") else "folder names and run time"
            print(f"PASS {name}: differs only in the {what}")
            passed += 1
        else:
            print(f"FAIL {name}: checksum {sha256(data)[:12]}, recorded {digest[:12]}")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
