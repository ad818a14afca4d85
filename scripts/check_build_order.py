#!/usr/bin/env python3
"""Build order of `make` from an empty build folder.

Copies the checkout's tracked files to a scratch folder with an empty build/ and runs
`make -n all` there, once for each top release. The dry run prints every command that `make`
would run, through the recursive makes of its steps, in order. The check reads the KLayout
streams among them (`-rd in_files=...`, `-rd out_file=...`) and fails where

- the dry run exits non-zero, times out or prints no stream;
- a stream line cannot be parsed;
- a stream reads a GDS under build/ that no stream printed before it writes;
- a GDS under build/ that the sign-off configurations read (signoff/*.toml) is written by no
  stream of the dry run.

Only recipe lines that name $(MAKE) run in a dry run; they are the recursive makes and the
synthesis steps, which run as dry runs themselves. The log folders that their output goes to
are made first.
"""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile
import tomllib

RELEASES = {"1.1": "numbat_bf", "1.2": "numbat_bf_1_2"}
PASS_THROUGH = ("PATH", "PDK_ROOT", "FLOW_HOME", "PYTHON_EXE")
GDS_KEY = re.compile(r"^build/\S+\.gds$")


def fail(message):
    print(f"check_build_order: FAIL: {message}")
    sys.exit(1)


def copy_checkout(root, scratch):
    files = subprocess.run(["git", "-C", root, "ls-files", "-z"], check=True,
                           capture_output=True).stdout.decode().split("\0")
    copied = 0
    for name in files:
        if not name:
            continue
        source = os.path.join(root, name)
        if not os.path.lexists(source):
            continue  # deleted in the work tree and not yet committed
        target = os.path.join(scratch, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target, follow_symlinks=False)
        copied += 1
    if copied == 0:
        fail(f"no tracked file found under {root}")


def dry_run(scratch, release, timeout):
    for level in ("nbf_tile", RELEASES[release]):
        os.makedirs(os.path.join(scratch, "build", level, "logs"), exist_ok=True)
    env = {name: os.environ[name] for name in PASS_THROUGH if name in os.environ}
    env["HOME"] = scratch
    try:
        result = subprocess.run(["make", "-n", "all", f"TOP_RELEASE={release}"], cwd=scratch, env=env,
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"release {release}: make -n all did not finish in {timeout} s")
    if result.returncode != 0:
        print(result.stdout[-3000:])
        print(result.stderr[-3000:])
        fail(f"release {release}: make -n all exited with {result.returncode}")
    return result.stdout


def streams(output, release):
    """(in_files, out_file) of each stream, in the order printed"""
    joined = output.replace("\\\n", " ")
    found = []
    for line in joined.splitlines():
        if "def2stream.py" not in line:
            continue
        try:
            words = shlex.split(line)
        except ValueError as error:
            fail(f"release {release}: stream line not parsed ({error}): {line[:200]}")
        values = {}
        for before, word in zip(words, words[1:]):
            if before == "-rd" and "=" in word:
                key, value = word.split("=", 1)
                values[key] = value
        if "in_files" not in values or not values.get("out_file"):
            fail(f"release {release}: stream line without in_files or out_file: {line[:200]}")
        found.append((values["in_files"].split(), os.path.normpath(values["out_file"])))
    if not found:
        fail(f"release {release}: the dry run printed no stream")
    return found


def signoff_gds(root, top):
    """GDS files under build/ that the sign-off configurations read"""
    wanted = set()

    def walk(value, variables, source):
        if isinstance(value, dict):
            for item in value.values():
                walk(item, variables, source)
        elif isinstance(value, list):
            for item in value:
                walk(item, variables, source)
        elif isinstance(value, str) and GDS_KEY.match(value):
            path = value
            for name, setting in variables.items():
                path = path.replace(f"${name}", setting)
            if "$" in path:
                fail(f"{source}: {value} names a variable that its [vars] do not set")
            wanted.add(os.path.normpath(path))

    configurations = sorted(name for name in os.listdir(os.path.join(root, "signoff")) if name.endswith(".toml")
                            and not name.endswith(".limits.toml"))
    if not configurations:
        fail("no sign-off configuration found in signoff/")
    for name in configurations:
        with open(os.path.join(root, "signoff", name), "rb") as handle:
            data = tomllib.load(handle)
        variables = {key: str(value) for key, value in data.get("vars", {}).items()}
        if "top" in variables:
            variables["top"] = top
        walk(data, variables, f"signoff/{name}")
    if not wanted:
        fail("the sign-off configurations name no GDS under build/")
    return wanted


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    root = os.path.abspath(args.root)

    missed = 0
    for release, top in RELEASES.items():
        scratch = tempfile.mkdtemp(prefix="build_order_")
        try:
            copy_checkout(root, scratch)
            order = streams(dry_run(scratch, release, args.timeout), release)
        finally:
            shutil.rmtree(scratch, ignore_errors=True)
        written = []
        for inputs, output in order:
            for path in inputs:
                path = os.path.normpath(path)
                if os.path.isabs(path) or not path.startswith("build/"):
                    continue
                if path not in written:
                    print(f"  MISS: release {release}: the stream of {output} reads {path}, which no earlier "
                          f"stream writes")
                    missed += 1
            written.append(output)
        for path in sorted(signoff_gds(root, top)):
            if path in written:
                print(f"  pass: release {release}: {path} is streamed by make (stream {written.index(path) + 1} "
                      f"of {len(written)})")
            else:
                print(f"  MISS: release {release}: sign-off reads {path}, which make never streams")
                missed += 1
        print(f"  release {release}: {len(order)} streams in order: {', '.join(written)}")
    if missed:
        fail(f"{missed} miss(es)")
    print("check_build_order: pass")


if __name__ == "__main__":
    main()
