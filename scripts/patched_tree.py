#!/usr/bin/env python3
"""Copy of the project with the ECO's patches applied, and a design JSON that names the copy's files."""

import argparse
import filecmp
import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# what the copy leaves out: the build folder, the history and the run records
LEFT_OUT = {"build", ".git", "runs"}


def copy_tree(destination):
    for entry in sorted(ROOT.iterdir()):
        if entry.name in LEFT_OUT:
            continue
        if entry.is_dir():
            shutil.copytree(entry, destination / entry.name, symlinks=True)
        else:
            shutil.copy2(entry, destination / entry.name)


def apply_patch(tree, patch):
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(tree), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    for line in result.stdout.splitlines():
        print(f"  {line}")
    if result.returncode != 0 or list(tree.rglob("*.rej")):
        sys.stderr.write(result.stderr)
        sys.exit(f"patched tree: {patch} does not apply to this checkout")


def synchronize(staged, tree):
    """Bring the tree to the staged copy, leaving equal files and the copy's own build folder untouched."""
    changed = 0
    for path in sorted(staged.rglob("*")):
        target = tree / path.relative_to(staged)
        if path.is_dir():
            target.mkdir(parents=True, exist_ok=True)
        elif not target.is_file() or not filecmp.cmp(path, target, shallow=False):
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(path, target)
            changed += 1
    removed = 0
    for path in sorted(tree.rglob("*"), reverse=True):
        relative = path.relative_to(tree)
        if relative.parts[0] in LEFT_OUT or (staged / relative).exists():
            continue
        if path.is_dir() and not path.is_symlink():
            path.rmdir()
        else:
            path.unlink()
        removed += 1
    return changed, removed


def design_json(tree, out):
    """The copy's design.json with every file named from the project's root."""
    prefix = tree.relative_to(ROOT).as_posix() if tree.is_relative_to(ROOT) else str(tree)
    design = json.loads((tree / "design.json").read_text())

    def moved(name):
        return f"{prefix}/{name}"

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["inc"] = [moved(name) for name in design.get("inc", [])]
    design["bench"]["inc"] = [moved(name) for name in design["bench"].get("inc", [])]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    design["flow"]["config"] = moved(design["flow"]["config"])
    design["flow"]["sdc"] = [moved(name) for name in design["flow"]["sdc"]]
    text = json.dumps(design, indent=2) + "\n"
    if not out.is_file() or out.read_text() != text:
        out.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder that receives tree/ and design.json")
    parser.add_argument("--patch", action="append", required=True, help="patch for patch -p1, applied in order")
    args = parser.parse_args()

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    tree = out / "tree"
    with tempfile.TemporaryDirectory(dir=out) as scratch:
        staged = Path(scratch) / "tree"
        staged.mkdir()
        copy_tree(staged)
        for patch in args.patch:
            print(f"patched tree: {patch}")
            apply_patch(staged, Path(patch))
        tree.mkdir(exist_ok=True)
        changed, removed = synchronize(staged, tree)
    design_json(tree, out / "design.json")
    print(f"patched tree: {tree.relative_to(ROOT) if tree.is_relative_to(ROOT) else tree}, "
          f"{changed} files written, {removed} removed")


if __name__ == "__main__":
    main()
