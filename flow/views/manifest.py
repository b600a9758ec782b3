import argparse
import glob
import os
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--views", required=True)
parser.add_argument("--logs", required=True, help="the folder with the sessions' logs")
parser.add_argument("--odb", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--run", required=True, help="the flow's log of the stage that wrote the database")
arguments = parser.parse_args()

project = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
build = os.path.realpath(os.path.join(project, "build"))


def shown(path):
    path = os.path.realpath(path)
    if path.startswith(build + os.sep):
        return os.path.join("build", os.path.relpath(path, build))
    if path.startswith(project + os.sep):
        return os.path.relpath(path, project)
    return path


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))


# SOURCES
# Every session logs one line for each file that it writes or copies
made = {}
for log in sorted(glob.glob(os.path.join(arguments.logs, f"{arguments.design}_*.log"))):
    for line in open(log):
        found = re.match(r"views: (written|copied) (\S+) from (.+)$", line.rstrip())
        if found:
            made[found.group(2)] = (found.group(1), found.group(3), os.path.basename(log))

commit = subprocess.run(["git", "-C", project, "describe", "--always", "--dirty=, with local changes"],
                        capture_output=True, text=True).stdout.strip() or "unknown"

lines = [f"Views of {arguments.design}", ""]
for label, path in (("database", arguments.odb), ("layout", arguments.gds), ("run", arguments.run)):
    size = f"{os.path.getsize(path)} bytes" if os.path.isfile(path) else "missing"
    date = stamp(path) if os.path.isfile(path) else ""
    lines.append(f"{label:9} {shown(path)}  {size}  {date}".rstrip())
lines += [f"{'checkout':9} {commit}", f"{'logs':9} {shown(arguments.logs)}", ""]

rows = [("file", "bytes", "made", "log", "from")]
unrecorded = []
for name in sorted(os.listdir(arguments.views)):
    if name == "views.txt":
        continue
    action, source, log = made.get(name, ("?", "no record", "-"))
    if name not in made:
        unrecorded.append(name)
    source = re.sub(r"/[^\s,]+", lambda path: shown(path.group(0)), source)
    rows.append((name, str(os.path.getsize(os.path.join(arguments.views, name))), action, log, source))
widths = [max(len(row[column]) for row in rows) for column in range(4)]
for row in rows:
    lines.append("  ".join([row[0].ljust(widths[0]), row[1].rjust(widths[1]), row[2].ljust(widths[2]),
                            row[3].ljust(widths[3]), row[4]]).rstrip())

with open(os.path.join(arguments.views, "views.txt"), "w") as manifest:
    manifest.write("\n".join(lines) + "\n")
print("\n".join(lines))
if unrecorded:
    print(f"FAIL  no session recorded {' '.join(unrecorded)}")
    sys.exit(1)
