#!/usr/bin/env python3
"""Manifest of the hand-off folder, written as FOLDER/MANIFEST.

Run from the project's root:
    python3 flow/handoff_manifest.py build/handoff --signoff build/signoff
"""

import argparse
import hashlib
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = {"cre_bank": "bank", "cre_top": "top"}
CORNERS = ("slow", "typical", "fast")
SPEF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
FLAT_RUNS = [f"{mode}_{corner}_{kind}" for mode in MODES for corner in ("slow", "fast") for kind in ("flat", "alone")]


# Expected files and the make target that wrote each
def expected_files():
    files = {}
    for level, short in LEVELS.items():
        for kind in ("odb", "gds", "v"):
            files[f"{level}/{level}.{kind}"] = f"{short}-route"
        files[f"{level}/{level}.lef"] = f"{short}-views"
        for corner in CORNERS:
            files[f"{level}/{level}_{corner}.lib"] = f"{short}-views"
            files[f"{level}/{level}_{corner}.spef"] = f"signoff-{short}"
        for mode in MODES:
            files[f"{level}/{level}_{mode}.sdc"] = "handoff"
        files[f"{level}/{level}.pins"] = "handoff"
    for run in FLAT_RUNS:
        files[f"reports/flat_timing/{run}.result"] = "flat-timing"
    files["reports/latency_report/report.result"] = "latency-report"
    return files


# Files that sign-off read or wrote, as it recorded them
def signoff_sources(signoff):
    sources = {}
    for level in LEVELS:
        report = signoff / level / "report.json"
        base = f"build/flow/{level}/results/asap7/{level}/base"
        sources[f"{level}/{level}.odb"] = ("input", report, f"{base}/6_final.odb")
        sources[f"{level}/{level}.gds"] = ("input", report, f"{base}/6_final.gds")
        for corner, tag in SPEF_CORNERS.items():
            sources[f"{level}/{level}_{corner}.spef"] = ("file", signoff / level / "parasitics" / f"{tag}.spef", None)
    # The top's sign-off read the bank's views.
    top_report = signoff / "cre_top" / "report.json"
    sources["cre_bank/cre_bank.lef"] = ("input", top_report, "build/flow/cre_bank/views/cre_bank.lef")
    for corner in CORNERS:
        sources[f"cre_bank/cre_bank_{corner}.lib"] = ("input", top_report, f"build/flow/cre_bank/views/cre_bank_{corner}.lib")
    return sources


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git_commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    if head.returncode != 0:
        raise RuntimeError(f"git rev-parse HEAD failed: {head.stderr.strip()}")
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                            capture_output=True, text=True)
    if status.returncode != 0:
        raise RuntimeError(f"git status failed: {status.stderr.strip()}")
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--signoff", type=pathlib.Path,
                        help="sign-off output folder; the package's layouts, views and parasitics must match it")
    args = parser.parse_args()

    folder = args.folder
    manifest = folder / "MANIFEST"
    if manifest.exists():
        manifest.unlink()
    problems = []
    if not folder.is_dir():
        print(f"handoff_manifest: {folder} is not a folder")
        print("handoff_manifest: FAIL")
        return 1

    # Presence
    expected = expected_files()
    for name in expected:
        path = folder / name
        if not path.is_file():
            problems.append(f"missing {name}")
        elif path.stat().st_size == 0:
            problems.append(f"empty {name}")
    present = sorted(str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file())
    for name in present:
        if name not in expected:
            problems.append(f"not in the expected list: {name}")

    # Hashes
    digests = {}
    for name in present:
        if name in expected:
            digests[name] = sha256(folder / name)

    # Same databases as sign-off
    if args.signoff is not None:
        recorded = {}
        for level in LEVELS:
            report = args.signoff / level / "report.json"
            try:
                recorded[report] = json.loads(report.read_text())["inputs"]
            except (OSError, ValueError, KeyError) as error:
                problems.append(f"cannot read the inputs of {report}: {error}")

        for name, (kind, source, key) in signoff_sources(args.signoff).items():
            if name not in digests:
                continue
            if kind == "file":
                if not source.is_file():
                    problems.append(f"cannot compare {name}: no {source}")
                elif sha256(source) != digests[name]:
                    problems.append(f"{name} differs from {source}")
            elif source in recorded:
                if key not in recorded[source]:
                    problems.append(f"cannot compare {name}: {source} does not list {key}")
                elif recorded[source][key] != digests[name]:
                    problems.append(f"{name} is not the {key} that {source} records")

        # The constraints by mode are written from the checkout's SDC, so it
        # must still be the one that sign-off read.
        for level in LEVELS:
            report = args.signoff / level / "report.json"
            key = f"constraints/{level}.sdc"
            if report not in recorded:
                continue
            if key not in recorded[report]:
                problems.append(f"cannot compare {key}: {report} does not list it")
            elif recorded[report][key] != sha256(ROOT / key):
                problems.append(f"{key} has changed since {report} was written")

    if problems:
        for problem in problems:
            print(f"handoff_manifest: {problem}")
        print(f"handoff_manifest: FAIL ({folder})")
        return 1

    # Listing
    commit = git_commit()
    lines = [
        f"# Generated by flow/handoff_manifest.py from {folder} at commit {commit}",
        "# path size_bytes sha256 make_target commit",
    ]
    for name in present:
        size = (folder / name).stat().st_size
        lines.append(f"{name} {size} {digests[name]} {expected[name]} {commit}")
    temporary = manifest.with_suffix(".partial")
    temporary.write_text("\n".join(lines) + "\n")
    temporary.rename(manifest)
    print(f"handoff_manifest: {len(present)} files listed in {manifest}, commit {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
