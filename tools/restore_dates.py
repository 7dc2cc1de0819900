#!/usr/bin/env python3
"""Set each tracked file's modification time to the time of the last commit that changed it."""
import os
import subprocess
import sys

os.chdir(subprocess.check_output(["git", "rev-parse", "--show-toplevel"], text=True).strip())
tracked = set(subprocess.check_output(["git", "ls-files", "-z"], text=True).split("\0")) - {""}
changed = {line[3:] for line in subprocess.check_output(["git", "status", "--porcelain", "--untracked-files=no"],
                                                         text=True).splitlines()}
dates = {}
when = None
for line in subprocess.check_output(["git", "log", "--format=@%ct", "--name-only", "--no-renames"],
                                    text=True).splitlines():
    if line.startswith("@"):
        when = int(line[1:])
    elif line in tracked and line not in dates:
        dates[line] = when

for path, when in dates.items():
    if path not in changed and not os.path.islink(path):
        os.utime(path, (when, when))
missing = tracked - set(dates)
if missing:
    sys.exit(f"restore_dates: no commit found for {len(missing)} files, for example {sorted(missing)[0]}")
print(f"restore_dates: {len(dates) - len(changed & set(dates))} files dated by their last commit,"
      f" {len(changed)} changed files left as they are")
