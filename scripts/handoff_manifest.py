#!/usr/bin/env python3
"""Manifest of the hand-off views"""

import argparse
import hashlib
import os
import re
import subprocess
import sys

KINDS = {".gds": "GDS", ".v": "Netlist", ".spef": "SPEF", ".lef": "LEF abstract", ".lib": "Liberty",
         ".sdc": "Constraints"}


def say(message):
    print(f"manifest: {message}", flush=True)


def digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"manifest: FAIL, git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout.strip()


def list_files(args, level, underline):
    """The table of one level's files, with the grade of each read from its name"""
    folder = os.path.join(args.handoff, level, args.variant) if args.variant else os.path.join(args.handoff, level)
    stem = f"{level}_{args.variant}" if args.variant else level
    names = sorted(name for name in os.listdir(folder) if os.path.splitext(name)[1] in KINDS) \
        if os.path.isdir(folder) else []
    missing = [kind for kind in args.require if not any(name.endswith(kind) for name in names)]
    missing += [f"{grade} {kind}" for grade in args.grades for kind in args.grade_kinds
                if not any(name.startswith(f"{stem}_{grade}_") and name.endswith(kind) for name in names)]
    if missing:
        sys.exit(f"manifest: FAIL, {folder} has no {', '.join(missing)} file")
    lines = [level, underline * len(level), "", ".. list-table::", "   :header-rows: 1", "",
             "   * - File", "     - Kind", "     - Grade", "     - Size", "     - SHA-256"]
    for name in names:
        path = os.path.join(folder, name)
        size = os.path.getsize(path)
        if size == 0:
            sys.exit(f"manifest: FAIL, {path} is empty")
        shown = os.path.relpath(path, args.handoff)
        found = re.match(rf"{re.escape(stem)}_({'|'.join(map(re.escape, args.grades))})_", name)
        lines += [f"   * - ``{shown}``", f"     - {KINDS[os.path.splitext(name)[1]]}",
                  f"     - {found.group(1) if found else 'every'}", f"     - {size}", f"     - ``{digest(path)}``"]
        say(f"{shown} {size} bytes")
    lines.append("")
    return lines


def earlier_releases(path, release, first):
    """The sections of the releases before this one in a committed manifest.

    A manifest of one release has no release headings, and its section takes
    the name given as first. Its sentence on the commit and its tables are kept
    as they are, and a section of this release is dropped, since it is written
    again.
    """
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        sys.exit(f"manifest: FAIL, cannot read {path} ({error.strerror})")
    starts = [index for index, line in enumerate(lines) if line.startswith("Release ")
              and index + 1 < len(lines) and set(lines[index + 1]) == {"-"}]
    sections = []
    if starts:
        for start, end in zip(starts, starts[1:] + [len(lines)]):
            name = lines[start][len("Release "):].strip()
            if name != release:
                sections.append((name, lines[start:end]))
    else:
        if not first:
            sys.exit(f"manifest: FAIL, {path} names no release, so --first-release must name it")
        sentence = next((line for line in lines if line.startswith("The views were built at commit ``")), None)
        tables = next((index for index, line in enumerate(lines) if index > 0 and set(line) == {"-"}), None)
        if sentence is None or tables is None:
            sys.exit(f"manifest: FAIL, {path} is no hand-off manifest")
        body = [line if set(line) != {"-"} else "~" * len(line) for line in lines[tables - 1:]]
        commit = re.match(r"The views were built at commit ``(\w+)``", sentence).group(1)
        sections.append((first, [f"Release {first}", "-" * len(f"Release {first}"), "",
                                 f"The views of release {first} were built at its release commit ``{commit}``.", ""]
                         + body))
    for name, section in sections:
        while section and not section[-1].strip():
            section.pop()
        say(f"release {name} kept from {path}, {sum(line.startswith('   * - ``') for line in section)} files")
    return [(name, section + [""]) for name, section in sections]


def write_releases(args):
    """A manifest of every release, each under its own heading"""
    commit = git("rev-parse", "--verify", f"{args.commit}^{{commit}}")
    head = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    sections = earlier_releases(args.previous, args.release, args.first_release) if args.previous else []
    heading = f"Release {args.release}"
    lines = [heading, "-" * len(heading), "",
             f"Release {args.release} is cut from commit ``{commit}``, and its views were built at commit ``{head}``"
             + (", with local changes to tracked files." if changed else ".")
             + (f" {args.note}" if args.note else ""), ""]
    for level in args.levels:
        lines += list_files(args, level, "~")
    sections.append((args.release, lines))

    text = [f".. Generated by scripts/handoff_manifest.py ({args.target}). Do not edit.", "",
            "Hand-off manifest", "=================", "",
            "Each release lists its hand-off files under its own heading. A file named with a speed grade serves "
            "that grade alone, and the others serve every grade. Sizes are in bytes, and each digest is the file's "
            "SHA-256.", ""]
    for _, section in sections:
        text += section
    with open(args.output, "w") as handle:
        handle.write("\n".join(text).rstrip("\n") + "\n")
    say(f"wrote {args.output}: releases {', '.join(name for name, _ in sections)}, release {args.release} "
        f"at commit {commit[:12]}")


def main():
    parser = argparse.ArgumentParser(description="List the hand-off files with their sizes and digests.")
    parser.add_argument("--handoff", required=True, help="hand-off build folder")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--require", nargs="+", default=[".gds", ".v", ".spef"],
                        help="kinds of file that every level must hand over")
    parser.add_argument("--grades", nargs="+", required=True,
                        help="speed grades, each of which must have its Liberty and constraints")
    parser.add_argument("--grade-kinds", nargs="+", default=[".lib", ".sdc"],
                        help="kinds of file that every grade must have")
    parser.add_argument("--variant", help="subfolder of each level, and suffix of its file names, of a release's own "
                        "files (eco1)")
    parser.add_argument("--release", help="name of the release listed, which writes a manifest of every release")
    parser.add_argument("--commit", help="release commit of the release listed")
    parser.add_argument("--note", help="sentence on the release listed")
    parser.add_argument("--previous", help="committed manifest, whose earlier releases are kept")
    parser.add_argument("--first-release", help="name of the release of a committed manifest without release headings")
    parser.add_argument("--target", default="make handoff", help="command named in the header line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    if args.release:
        if not args.commit:
            parser.error("--release needs --commit")
        write_releases(args)
        return

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    lines = [".. Generated by scripts/handoff_manifest.py (make handoff). Do not edit.", "",
             "Hand-off manifest", "=================", "",
             f"The views were built at commit ``{commit}``"
             + (", with local changes to tracked files." if changed else ".")
             + " A file named with a speed grade serves that grade alone, and the others serve every grade."
             " Sizes are in bytes, and each digest is the file's SHA-256.", ""]
    for level in args.levels:
        lines += list_files(args, level, "-")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    say(f"wrote {args.output} at commit {commit[:12]}")


if __name__ == "__main__":
    main()
