import argparse
import hashlib
import json
import os
import subprocess
import sys

SEARCHED = 500


def fail(text):
    sys.exit("views_manifest: " + text)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode:
        fail("git %s: %s" % (" ".join(arguments), result.stderr.strip()))
    return result.stdout


def sums(path):
    entries = []
    with open(path) as source:
        for line in source:
            if line.strip():
                digest, name = line.split(None, 1)
                entries.append({"sha256": digest, "file": name.strip()})
    return entries


def stage_sources(final_inputs):
    """The tracked files of every stage behind the final one, or the reason the stages do not chain."""
    tracked, pending, seen = {}, [final_inputs], set()
    tracked_paths = set(git("ls-files").splitlines())
    while pending:
        inputs = pending.pop()
        if inputs in seen:
            continue
        seen.add(inputs)
        for entry in sums(inputs):
            path = os.path.normpath(entry["file"])
            if path in tracked_paths:
                if tracked.setdefault(path, entry["sha256"]) != entry["sha256"]:
                    return None, "two stages were built from different copies of %s" % path
            elif path.startswith("build/"):
                if not os.path.exists(path) or sha256(path) != entry["sha256"]:
                    return None, "%s changed after %s was written" % (path, inputs)
                stage = os.path.join(os.path.dirname(path), "inputs.sha256")
                if os.path.exists(stage):
                    pending.append(stage)
    return tracked, None


def matching_commit(tracked):
    commits = git("rev-list", "--max-count=%d" % SEARCHED, "HEAD").split()
    paths = sorted(tracked)
    requests = "".join("%s:%s\n" % (commit, path) for commit in commits for path in paths)
    result = subprocess.run(["git", "cat-file", "--batch"], input=requests.encode(), capture_output=True)
    if result.returncode:
        fail("git cat-file: %s" % result.stderr.decode().strip())
    output, at = result.stdout, 0
    for commit in commits:
        matched = True
        for path in paths:
            header_end = output.index(b"\n", at)
            header = output[at:header_end].split()
            at = header_end + 1
            if header[-1] == b"missing":
                matched = False
                continue
            size = int(header[2])
            matched = matched and hashlib.sha256(output[at:at + size]).hexdigest() == tracked[path]
            at += size + 1
        if matched:
            return commit
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--records", required=True, help="folder of FILE<tab>COMMAND lines, one file a rule")
    parser.add_argument("--source", required=True, help="sha256sum lines of the database the views come from")
    parser.add_argument("--stage-inputs", required=True, help="sha256sum lines of the final stage's inputs")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    commands = {}
    for name in sorted(os.listdir(arguments.records)):
        with open(os.path.join(arguments.records, name)) as source:
            for line in source:
                if line.strip():
                    path, command = line.rstrip("\n").split("\t", 1)
                    commands[os.path.normpath(path)] = command

    out = os.path.normpath(arguments.out)
    files = sorted(os.path.normpath(os.path.join(arguments.views, name)) for name in os.listdir(arguments.views))
    files = [path for path in files if path != out and os.path.isfile(path)]
    if not files:
        fail("%s holds no views" % arguments.views)
    unrecorded = [path for path in files if path not in commands]
    if unrecorded:
        fail("no command is recorded for %s" % ", ".join(unrecorded))

    # The database may be older than the checkout, so its commit is the newest one whose files
    # match every stage's recorded inputs.
    tracked, broken = stage_sources(arguments.stage_inputs)
    commit = matching_commit(tracked) if tracked else None
    if tracked and not commit:
        broken = "no commit of the last %d matches the stages' %d tracked inputs" % (SEARCHED, len(tracked))
    built_from = {"commit": commit, "subject": git("log", "-1", "--format=%s", commit).strip() if commit else None,
                  "tracked_inputs": len(tracked or {}), "note": broken}

    manifest = {
        "design": "hj_slice",
        "built_from": built_from,
        "views_checkout": {"commit": git("rev-parse", "HEAD").strip(),
                           "changes": [line[3:] for line in git("status", "--porcelain").splitlines()]},
        "database": sums(arguments.source),
        "final_stage_inputs": sums(arguments.stage_inputs),
        "files": [{"file": path, "commit": commit, "sha256": sha256(path), "bytes": os.path.getsize(path),
                   "command": commands[path]} for path in files],
    }
    with open(out + ".tmp", "w") as sink:
        json.dump(manifest, sink, indent=2)
        sink.write("\n")
    os.replace(out + ".tmp", out)
    print("views_manifest: %s, %d files, database of commit %s" % (
        out, len(files), commit[:7] if commit else "unknown (%s)" % broken))


if __name__ == "__main__":
    main()
