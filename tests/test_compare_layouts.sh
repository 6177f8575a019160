#!/usr/bin/env bash
# the comparison must find a moved cell, a changed wire and a moved connection
set -u
def=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

expect() {
    local name=$1 result=$2
    if python3 scripts/compare_layouts.py "$def" "$work/$name.def" > "$work/$name.log"; then
        actual=equal
    else
        actual=differ
    fi
    if [ "$actual" = "$result" ]; then
        echo "pass  $name: $(tail -n 1 "$work/$name.log")"
    else
        echo "FAIL  $name: expected $result, got $actual"
        failed=1
    fi
}

cp "$def" "$work/copy.def"
expect copy equal

# the first placed cell one site to the right
awk '!done && /^    - .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { match($0, /PLACED \( [0-9]+/); x = substr($0, RSTART + 9, RLENGTH - 9); sub("PLACED \\( " x, "PLACED ( " x + 54); done = 1 } { print }' \
  "$def" > "$work/moved_cell.def"
expect moved_cell differ

# one routed segment of the first net one track higher
awk '/^NETS/ { nets = 1 } nets && !done && /^      NEW M2 \( [0-9]+ [0-9]+ \)/ { match($0, /\( [0-9]+ [0-9]+ \)/); split(substr($0, RSTART + 2, RLENGTH - 4), xy, " "); sub("\\( " xy[1] " " xy[2] " \\)", "( " xy[1] " " xy[2] + 36 " )"); done = 1 } { print }' \
  "$def" > "$work/moved_wire.def"
expect moved_wire differ

# one connection of the first net given to another pin of its cell
awk '/^NETS/ { nets = 1 } nets && !done && /^    - / && / D \)/ { sub(/ D \)/, " SE )"); done = 1 } { print }' \
  "$def" > "$work/moved_pin.def"
expect moved_pin differ

exit $failed
