#!/bin/bash
# usage: tools/bench_sim.sh FILELIST TOP SEED PLUSARG...
files=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$files" --top "$top" --seed "$seed" "$@"
