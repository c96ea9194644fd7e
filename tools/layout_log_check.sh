#!/bin/sh
# The router's session goes on after a constraint that names nothing, with only a warning: fail the stage there.
log=$1
if grep -E "STA-(0363|0364|0365|0366|0367|0368|0369|0370|0371|0372|0373|0374|0375)|not found\.?$|STA-0471|keeps nothing" "$log"; then
    echo "error: $log names objects that the design lacks" >&2
    exit 1
fi
if ! grep -q "^stage done" "$log"; then
    echo "error: $log did not reach the end of its stage" >&2
    exit 1
fi
