#!/usr/bin/env bash
# the team's tools that the flow calls; a missing one fails the run
missing=0
for tool in gatesyn laypnr poppy eqcheck; do
    command -v "$tool" > /dev/null || { echo "missing tool: $tool"; missing=1; }
done
exit $missing
