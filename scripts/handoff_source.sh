#!/bin/bash
# the database and layout of a hand-off must be the ones that sign-off read and passed
root=$(cd "$(dirname "$0")/.." && pwd)
database=$1
layout=$2
signoff=$3
run=$4

fail() {
  echo "FAIL handoff_source $*"
  exit 1
}

[ -n "$database" ] && [ -n "$layout" ] && [ -n "$signoff" ] || fail "usage: $0 DATABASE.odb LAYOUT.gds SIGNOFF_FOLDER [RUN]"
[ -f "$database" ] || fail "$database missing"
[ -f "$layout" ] || fail "$layout missing"
[ -f "$signoff/report.json" ] || fail "$signoff/report.json missing"

commit=$(git -C "$root" rev-parse --short HEAD 2>/dev/null) || fail "no git commit in $root"
changed=$(git -C "$root" status --porcelain --untracked-files=no | wc -l)
[ "$changed" -eq 0 ] && tree="clean" || tree="$changed tracked files changed"

# paths inside the checkout stay relative, through the build link
relative() {
  realpath -s --relative-to="$root" "$1"
}

echo "run ${run:-(not named)}"
echo "database $(relative "$database")"
echo "layout $(relative "$layout")"
echo "commit $commit ($tree)"
/usr/bin/python3 - "$database" "$layout" "$signoff/report.json" "$(relative "$signoff")/report.json" <<'PYTHON' || exit 1
import hashlib
import json
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            sha.update(block)
    return sha.hexdigest()


database, layout, report_path, report_name = sys.argv[1:5]
report = json.load(open(report_path))
inputs = report.get("inputs", {})
verdict = report.get("verdict")
for kind, path, suffix in (("database", database, ".odb"), ("layout", layout, ".gds")):
    sha = digest(path)
    print(f"{kind} sha256 {sha}")
    listed = [name for name in inputs if name.endswith(suffix)]
    if not listed:
        print(f"FAIL handoff_source {report_path} lists no {suffix} input")
        sys.exit(1)
    if not any(inputs[name] == sha for name in listed):
        print(f"FAIL handoff_source {path} is not the {kind} that {report_path} signed off ({', '.join(listed)})")
        sys.exit(1)
if verdict != "PASS":
    print(f"FAIL handoff_source {report_path} verdict is {verdict}, not PASS")
    sys.exit(1)
print(f"signoff {report_name} verdict PASS on these files")
PYTHON
