#!/usr/bin/env python3
import json
import pathlib
import shutil
import subprocess
import sys
import tempfile

COPIED = ["rtl", "tb", "tests/four_state_reset_tb.sv"]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: handshake_source.py OUT_DIR PATCH...")
    out = pathlib.Path(sys.argv[1])
    patches = [pathlib.Path(p).resolve() for p in sys.argv[2:]]
    with tempfile.TemporaryDirectory(dir=out.parent if out.parent.exists() else None) as scratch:
        work = pathlib.Path(scratch) / "src"
        work.mkdir()
        for item in COPIED:
            source = pathlib.Path(item)
            if source.is_dir():
                shutil.copytree(source, work / item, ignore=shutil.ignore_patterns("pending"))
            else:
                (work / item).parent.mkdir(parents=True, exist_ok=True)
                shutil.copy2(source, work / item)
        for patch in patches:
            result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                     "-i", str(patch)], cwd=work, capture_output=True, text=True)
            if result.returncode != 0:
                sys.exit(f"handshake source: {patch.name} does not apply:\n{result.stdout}{result.stderr}")
            rejects = list(work.rglob("*.rej")) + list(work.rglob("*.orig"))
            if rejects:
                sys.exit(f"handshake source: {patch.name} left {', '.join(str(r) for r in rejects)}")

        design = json.loads(pathlib.Path("design.json").read_text())
        prefix = str(out)

        def moved(path):
            return f"{prefix}/{path}" if any(path == c or path.startswith(c + "/") for c in COPIED) else path

        design["files"] = [moved(p) for p in design["files"]]
        design["bench"]["files"] = [moved(p) for p in design["bench"]["files"]]
        design["model"] = moved(design["model"])
        (work / "design.json").write_text(json.dumps(design, indent=2) + "\n")

        # Copy by content: a file is written only when it differs.
        wanted = {p.relative_to(work) for p in work.rglob("*") if p.is_file()}
        out.mkdir(parents=True, exist_ok=True)
        for old in [p for p in out.rglob("*") if p.is_file()]:
            if old.relative_to(out) not in wanted:
                old.unlink()
        changed = 0
        for relative in sorted(wanted):
            target = out / relative
            data = (work / relative).read_bytes()
            if not target.exists() or target.read_bytes() != data:
                target.parent.mkdir(parents=True, exist_ok=True)
                target.write_bytes(data)
                changed += 1
    print(f"Handshake source: {len(wanted)} files in {out}, {changed} written, {len(patches)} patches applied")


if __name__ == "__main__":
    main()
