#!/usr/bin/env bash
# Fails when a tool that the flow calls is not installed, and prints the versions.
status=0
for tool in gatesyn laypnr poppy eqcheck signoff openroad yosys verilator klayout python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing: $tool"
    status=1
  fi
done
[ "$status" -eq 0 ] || exit 1
gatesyn --version | head -1
laypnr -version 2>&1 | head -1
poppy --version | head -1
eqcheck --version | head -1
signoff --version 2>&1 | tail -1
