# ============================================================================
# release_rtl.py : RTL of a release commit taken from git
# ============================================================================
import argparse
import json
import os
import shutil
import subprocess
import sys


def fail(message):
    sys.exit(f"release_rtl: {message}")


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Commit in this checkout's history
    status, output = git("rev-parse", "--verify", "--quiet", arguments.commit + "^{commit}")
    if status != 0:
        fail(f"commit {arguments.commit} is not in this checkout, so its RTL cannot be read "
             "(a shallow clone needs git fetch --unshallow)")
    commit = output.decode().strip()
    status, _ = git("merge-base", "--is-ancestor", commit, "HEAD")
    if status != 0:
        fail(f"commit {arguments.commit} is not in the history of HEAD")

    # Source list of that commit
    status, output = git("show", f"{commit}:design.json")
    if status != 0:
        fail(f"commit {arguments.commit} holds no design.json")
    design = json.loads(output)
    if design.get("inc"):
        fail(f"design.json of {arguments.commit} lists include folders, which this copy does not take")
    if not design.get("files"):
        fail(f"design.json of {arguments.commit} lists no RTL files")

    # Files into the build folder
    folder = os.path.realpath(arguments.out)
    shutil.rmtree(folder, ignore_errors=True)
    paths = []
    for name in design["files"]:
        status, output = git("show", f"{commit}:{name}")
        if status != 0:
            fail(f"{name}, listed in design.json of {arguments.commit}, is not in that commit")
        path = os.path.join(folder, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "wb") as handle:
            handle.write(output)
        paths.append(name)

    with open(os.path.join(folder, "commit.txt"), "w") as handle:
        handle.write(commit + "\n")
    with open(os.path.join(folder, "files.txt"), "w") as handle:
        handle.write("\n".join(paths) + "\n")
    print(f"release_rtl: {len(paths)} files of {commit[:12]} in {arguments.out}")


if __name__ == "__main__":
    main()
