#!/bin/sh
# every command that the make targets call must be on the PATH
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad python3 make md5sum; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "missing tool: $tool"
        missing=1
    fi
done
exit $missing
