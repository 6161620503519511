import hashlib
import os
import re
import subprocess
import sys

NAME = "MANIFEST"
ENTRY = re.compile(r"([0-9a-f]{64})  (\S.*)")
COMMIT = re.compile(r"# commit ([0-9a-f]{40})")
DIRTY = "# the working tree had uncommitted changes"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def files(folder):
    found = []
    for root, _, names in os.walk(folder):
        for name in names:
            path = os.path.relpath(os.path.join(root, name), folder)
            if path != NAME:
                found.append(path)
    return sorted(found)


def git(repository, *words):
    return subprocess.run(["git", "-C", repository, *words], check=True, capture_output=True,
                          text=True).stdout


def write(folder, repository):
    commit = git(repository, "rev-parse", "HEAD").strip()
    listed = files(folder)
    if not listed:
        sys.exit(f"{folder}: no files")
    # sha256sum escapes such names, which the check would then not read back
    for path in listed:
        if "\\" in path or "\n" in path:
            sys.exit(f"{folder}: file name with a backslash or line break: {path!r}")

    dirty = bool(git(repository, "status", "--porcelain").strip())
    rows = [f"# commit {commit}"]
    if dirty:
        rows.append(DIRTY)
    rows += [f"{digest(os.path.join(folder, path))}  {path}" for path in listed]
    with open(os.path.join(folder, NAME + ".new"), "w") as handle:
        handle.write("\n".join(rows) + "\n")
    os.replace(os.path.join(folder, NAME + ".new"), os.path.join(folder, NAME))
    print(f"manifest: {len(listed)} files at commit {commit[:12]}{', with uncommitted changes' if dirty else ''}")


def check(folder):
    manifest = os.path.join(folder, NAME)
    if not os.path.isfile(manifest):
        sys.exit(f"{manifest}: missing")
    listed = {}
    commit = None
    dirty = False
    with open(manifest) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if COMMIT.fullmatch(line):
                commit = line.split()[2]
                continue
            if line.startswith("#"):
                dirty |= line == DIRTY
                continue
            match = ENTRY.fullmatch(line)
            if not match:
                sys.exit(f"{manifest}:{number}: unreadable line: {line}")
            expected, path = match.groups()
            if os.path.isabs(path) or ".." in path.split("/") or path in listed:
                sys.exit(f"{manifest}:{number}: bad or repeated path: {path}")
            listed[path] = expected
    if commit is None or not listed:
        sys.exit(f"{manifest}: no commit line or no files")

    failures = []
    for path, expected in listed.items():
        full = os.path.join(folder, path)
        if not os.path.isfile(full):
            failures.append(f"missing: {path}")
        elif digest(full) != expected:
            failures.append(f"changed: {path}")
    failures += [f"unlisted: {path}" for path in files(folder) if path not in listed]

    for failure in failures:
        print(failure)
    if failures:
        sys.exit(f"manifest check failed on {len(failures)} files, {len(listed)} listed")
    print(f"manifest check: {len(listed)} files agree, commit {commit[:12]}"
          f"{', with uncommitted changes' if dirty else ''}")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "write":
        write(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "check":
        check(sys.argv[2])
    else:
        sys.exit("usage: manifest.py write FOLDER REPOSITORY | manifest.py check FOLDER")


main()
