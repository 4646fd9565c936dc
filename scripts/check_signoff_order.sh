#!/usr/bin/env bash
# Runs the sign-off sequence with stand-ins for signoff and KLayout that only log when they start and end, and
# fails unless each level's sign-off and antenna check ran alone, with the quarter's before the top's. The make
# arguments default to the sequence of make signoff.

set -u
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/bin" "$work/build"
export ORDER_LOG=$work/order.log
: > "$ORDER_LOG"

# STAND-INS
cat > "$work/bin/signoff" <<'STUB'
#!/bin/sh
name=$(basename "$2" .toml)
echo "start signoff $name" >> "$ORDER_LOG"
sleep 2
echo "end signoff $name" >> "$ORDER_LOG"
STUB
cat > "$work/bin/klayout" <<'STUB'
#!/bin/sh
name=unknown
for arg in "$@"; do
    case $arg in topcell=*) name=${arg#topcell=} ;; esac
done
echo "start klayout $name" >> "$ORDER_LOG"
sleep 2
echo "end klayout $name" >> "$ORDER_LOG"
STUB
chmod +x "$work/bin/signoff" "$work/bin/klayout"

# SEQUENCE
# The layouts count as built, so that only the sign-off steps run, and the make on PATH passes that on to every
# sub-make. The steps' own verdicts are not judged here.
real_make=$(command -v make)
cat > "$work/bin/make" <<STUB
#!/usr/bin/env bash
exec -a "\$0" $real_make -o quarter-final -o top-final \\
    -o "$work/build/fbm_quarter/final/final.gds" -o "$work/build/fbm/final/final.gds" "\$@"
STUB
chmod +x "$work/bin/make"
[ $# -gt 0 ] || set -- signoff-levels
PATH=$work/bin:$PATH timeout 300 "$work/bin/make" -k --no-print-directory BUILD="$work/build" "$@" \
    > "$work/make.log" 2>&1
cat "$ORDER_LOG"

# ORDER
python3 - "$ORDER_LOG" <<'CHECK'
import sys

expected = ["signoff fbm_quarter", "klayout fbm_quarter", "signoff fbm", "klayout fbm"]
running = []
finished = []
faults = []
for line in open(sys.argv[1]):
    event, step = line.split(None, 1)
    step = step.strip()
    if event == "start":
        if running:
            faults.append(f"{step} started while {', '.join(running)} ran")
        running.append(step)
    else:
        running.remove(step)
        finished.append(step)
if finished != expected:
    faults.append(f"steps ended in the order {finished}, not {expected}")
for fault in faults:
    print("FAIL  sign-off order:", fault)
if faults:
    sys.exit(1)
print("PASS  sign-off order: " + ", then ".join(expected) + ", one at a time")
CHECK
