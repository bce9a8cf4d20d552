#!/bin/bash
# Synthesis of one level, then the list of synchronizer instances for scan
set -eo pipefail
gatesyn tools/synth.tcl
gatesyn tools/synchronizers.tcl
