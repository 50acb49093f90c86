#!/usr/bin/env python3
# Manifest of the hand-off views

import argparse
import datetime
import hashlib
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests" / "handoff"))

from compare_release import plain_form  # noqa: E402

LEVELS = ("qpa_tile", "qpa_array")

# Build files that each level's views are made from
SOURCES = {
    "qpa_tile": ["qpa_tile/6_final.def", "qpa_tile/6_final.gds", "qpa_tile/6_final.odb", "qpa_tile/6_final.v",
                 "qpa_tile/6_final.spef", "qpa_tile/qpa_tile.lef", "qpa_tile/qpa_tile_slow.lib",
                 "qpa_tile/qpa_tile_typical.lib", "qpa_tile/qpa_tile_fast.lib"],
    "qpa_array": ["qpa_array/6_final.def", "qpa_array/6_final.gds", "qpa_array/6_final.odb", "qpa_array/6_final.v",
                  "qpa_array/6_final.spef"],
}

# Records of a metal-only ECO, listed where the level has them and the
# views are kept from an earlier release
ECO_SOURCES = ["qpa_array/eco_plan.json", "qpa_array/spares.txt", "qpa_array/spares_taken.txt",
               "qpa_array/scan_chains.txt", "qpa_array/reports/masks.txt"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def kept_files(record, files, handoff):
    """Views whose checksum, or that of their undated form, is the one that the record gives."""
    recorded = {}
    for line in Path(record).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2 and not line.startswith("#") and fields[1].startswith("handoff/"):
            recorded[fields[1].split("/", 1)[1]] = (fields[0], fields[2] if len(fields) > 2 else None)
    kept = []
    for entry in files:
        if entry["file"] not in recorded:
            continue
        digest, plain_digest = recorded[entry["file"]]
        form = plain_form(entry["file"])
        if entry["sha256"] == digest or (form and plain_digest and hashlib.sha256(
                form((handoff / entry["file"]).read_bytes())).hexdigest() == plain_digest):
            kept.append(entry["file"])
    return kept


def git(*arguments):
    return subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True, check=True).stdout


def signoff_run(build, level):
    """Verdict of the level's last sign-off run, and whether it judged these build files."""
    report = build / "signoff" / level / "report.json"
    if not report.exists():
        return {"report": "none", "verdict": "none", "time": "none"}
    data = json.loads(report.read_text())
    written = datetime.datetime.fromtimestamp(report.stat().st_mtime, datetime.timezone.utc)
    run = {"report": str(report), "configuration": data.get("name", "none"), "verdict": data.get("verdict", "none"),
           "time": data.get("time") or data.get("date") or "none",
           "report_file_modified": written.strftime("%Y-%m-%d %H:%M:%S UTC")}

    # Compare the files that the run judged with those of the project now
    # The run names them from the project's root. A release folder links a
    # level's folder under another name, so its own paths would mislead.
    same, changed, missing = [], [], []
    for name, digest in sorted(data.get("inputs", {}).items()):
        local = ROOT / name
        if not local.exists():
            missing.append(name)
        else:
            (same if sha256(local) == digest else changed).append(name)
    run["inputs_unchanged"] = same
    run["inputs_changed"] = changed
    run["inputs_missing"] = missing
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", help="folder of the views")
    parser.add_argument("--build", default=str(ROOT / "build"), help="build folder that the views came from")
    parser.add_argument("--release", required=True, help="release that the views belong to")
    parser.add_argument("--kept", help="checksums of the release that some views are kept from, such as"
                        " runs/18-release-1.3.sha256")
    args = parser.parse_args()
    handoff = Path(args.handoff)
    build = Path(args.build)

    # Hash every file of the hand-off
    files = []
    for path in sorted(handoff.rglob("*")):
        if path.is_file() and path.name not in ("manifest.json", "SHA256SUMS"):
            name = str(path.relative_to(handoff))
            level = name.split("/")[0]
            files.append({"file": name, "bytes": path.stat().st_size, "sha256": sha256(path),
                          "signoff": level if level in LEVELS else "none"})
    if not files:
        print(f"no files in {handoff}")
        return 1

    # Record the commit and the sign-off runs
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    manifest = {
        "release": args.release,
        "commit": git("rev-parse", "HEAD").strip(),
        "dirty": bool(changed),
        "changed_files": changed,
        "build": str(build.resolve()),
        "sources": {level: [{"file": name, "sha256": sha256(build / name)}
                            for name in SOURCES[level] + (ECO_SOURCES if args.kept and level == "qpa_array" else [])
                            if (build / name).exists()] for level in LEVELS},
        "signoff": {level: signoff_run(build, level) for level in LEVELS},
        "files": files,
    }
    if args.kept:
        manifest["kept"] = {"record": args.kept, "files": kept_files(args.kept, files, handoff)}
    (handoff / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")
    (handoff / "SHA256SUMS").write_text("".join(f"{entry['sha256']}  {entry['file']}\n" for entry in files))

    print(f"Manifest of release {args.release}, {len(files)} files at commit {manifest['commit'][:12]}"
          f"{' with changes in ' + ', '.join(changed) if changed else ''}")
    for level, run in manifest["signoff"].items():
        note = f", changed since: {', '.join(run['inputs_changed'])}" if run.get("inputs_changed") else ""
        print(f"  {level}: sign-off of {run.get('configuration', 'none')} {run['verdict']}, time {run['time']}, report file of {run.get('report_file_modified', 'none')}{note}")
    if args.kept:
        print(f"  {len(manifest['kept']['files'])} files as in {args.kept}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
