import argparse
import hashlib
import os
import subprocess
import sys

MANIFEST = "MANIFEST.txt"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


# a stage stands for this checkout when its stamp still matches the sources and is no newer than what it built
def stale_reason(stamp, product):
    if not os.path.exists(stamp):
        return "no stamp"
    with open(stamp) as handle:
        for line in handle:
            digest, _, path = line.rstrip("\n").partition("  ")
            if not os.path.exists(path):
                return f"{path} is gone"
            if sha256(path) != digest:
                return f"{path} changed"
    if not os.path.exists(product):
        return f"{product} is missing"
    if os.path.getmtime(stamp) > os.path.getmtime(product):
        return f"stamp newer than {os.path.basename(product)}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--stamp", action="append", default=[], metavar="STAMP=PRODUCT")
    arguments = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD").strip()
        changes = [line for line in git("status", "--porcelain").splitlines() if line]
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"handoff manifest: FAIL, git can't name the commit ({error})")
        return 1

    stale = []
    for pair in arguments.stamp:
        stamp, _, product = pair.partition("=")
        reason = stale_reason(stamp, product)
        if reason:
            stale.append(f"{os.path.basename(stamp)} ({reason})")

    files = sorted(name for name in os.listdir(arguments.folder)
                   if name != MANIFEST and os.path.isfile(os.path.join(arguments.folder, name)))
    if not files:
        print(f"handoff manifest: FAIL, {arguments.folder} is empty")
        return 1

    lines = [f"# commit {commit}"]
    if changes:
        lines.append(f"# note: the tree was dirty, {len(changes)} paths differ from the commit")
    if stale:
        lines.append("# note: built from other sources than the commit: " + ", ".join(stale))
    lines += [f"{sha256(os.path.join(arguments.folder, name))}  {name}" for name in files]
    with open(os.path.join(arguments.folder, MANIFEST), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print("\n".join(line for line in lines if line.startswith("#")))
    print(f"handoff: {len(files)} files and {MANIFEST} in {arguments.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
