#!/usr/bin/env bash
# the machine image's tools that the build calls; no package provides them
set -u
missing=0
for tool in signoff verilator yosys openroad sta gatesyn laypnr eqcheck poppy; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; missing=1; }
done
exit $missing
