#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_source.py  Patched copy of the sources for an ECO
# ------------------------------------------------------------------------------
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

# Generators of the cases, with the folder each one writes
GENERATORS = (
    ("model/gen_cases.py", "tests/cases"),
    ("model/gen_correction_cases.py", "tests/cases/unit_correction"),
)


def fail(message):
    print(f"eco_source: FAIL {message}")
    sys.exit(1)


def run(command, cwd):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--copy", action="append", default=[])
    parser.add_argument("--patch", type=Path, action="append", default=[])
    args = parser.parse_args()

    if not args.patch:
        fail("no patch given")

    # Fresh copy of the tree's files
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    for path in map(Path, args.copy):
        if path.is_dir():
            shutil.copytree(path, args.out / path)
        elif path.is_file():
            shutil.copy2(path, args.out / path)
        else:
            fail(f"nothing to copy at {path}")

    # Patches in order, without fuzz, so that a patch that no longer fits the
    # tree stops here and is never applied to a shifted line
    for patch in args.patch:
        status, output = run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                              "-i", str(patch.resolve())], args.out)
        if status != 0:
            print(output)
            fail(f"{patch} does not apply to the tree")
        if list(args.out.rglob("*.rej")) or list(args.out.rglob("*.orig")):
            fail(f"{patch} left rejected or offset hunks")
        print(f"applied {patch}")

    # Cases written again by the patched model
    for generator, folder in GENERATORS:
        if not (args.out / generator).is_file():
            fail(f"no generator {generator} in the copy")
        status, output = run([sys.executable, generator, "--out", folder], args.out)
        if status != 0:
            print(output)
            fail(f"{generator} stopped")
        print(f"wrote {folder} with {generator}")

    # Paths of the manifest lead into the copy, and the bench takes its cases there
    manifest_path = args.out / "design.json"
    manifest = json.loads(manifest_path.read_text())
    prefix = args.out.as_posix().rstrip("/") + "/"

    def moved(path):
        return prefix + path if (args.out / path).exists() else path

    manifest["files"] = [moved(path) for path in manifest["files"]]
    manifest["inc"] = [moved(path) for path in manifest["inc"]]
    bench = manifest["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = [f"{plusargs} +cases={prefix}tests/cases" for plusargs in bench["plusargs"]]
    manifest["model"] = moved(manifest["model"])
    for path in manifest["files"] + bench["files"]:
        if not Path(path).is_file():
            fail(f"the manifest names {path}, which does not exist")
    manifest_path.write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"eco_source: PASS {len(args.patch)} patches applied, manifest {manifest_path}")


if __name__ == "__main__":
    main()
