import argparse
import hashlib
import os
import subprocess
import sys

# Files under handoff/ are copies of the views, so refreshing them does not make the views' source
# differ from the commit.
COMMITTED_DIR = "handoff"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*arguments):
    result = subprocess.run(["git"] + list(arguments), capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("git %s failed: %s" % (" ".join(arguments), result.stderr.strip()))
    return result.stdout


def rows(paths, name):
    lines = []
    for path in paths:
        if not os.path.isfile(path):
            sys.exit("%s is missing" % path)
        lines.append("%s  %12d  %s" % (digest(path), os.path.getsize(path), name(path)))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--revision", required=True, help="the layout revision, which the ID register doesn't show")
    parser.add_argument("--output", required=True)
    parser.add_argument("--committed", nargs="+", required=True)
    parser.add_argument("--uncommitted", nargs="+", required=True)
    parser.add_argument("--inputs", nargs="+", required=True)
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain", "--", ".", ":(exclude)%s" % COMMITTED_DIR).splitlines()
    changed = sorted({line[3:].split(" -> ")[-1] for line in changes})

    title = "%s hand-off views" % args.design
    lines = [title, "=" * len(title), ""]
    lines.append("Layout revision %s." % args.revision)
    lines.append("")
    if changed:
        lines.append("Built from commit %s with uncommitted changes to:" % commit)
        lines.append("")
        lines.extend("- %s" % path for path in changed)
    else:
        lines.append("Built from commit %s, with a clean work tree." % commit)
    lines.append("")
    lines.append("Changes under %s/ are not counted, since the files there are copies of these views." % COMMITTED_DIR)
    lines.append("Each file is listed with its SHA-256 and size in bytes.")
    for heading, paths, name in (
        ("Committed under %s/" % COMMITTED_DIR, args.committed, os.path.basename),
        ("Not committed", args.uncommitted, os.path.basename),
        ("Made from", args.inputs, os.path.relpath),
    ):
        lines.extend(["", heading, "-" * len(heading), ""])
        lines.extend(rows(paths, name))

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("Manifest of %d views from commit %s%s" % (
        len(args.committed) + len(args.uncommitted), commit[:12], ", work tree dirty" if changed else ""))


if __name__ == "__main__":
    main()
