#!/bin/sh
set -eu
list=$1
top=$2
seed=${3:-1}
threads=${THREADS:-4}

exec poppy sim -f "$list" --top "$top" --seed "$seed" --threads "$threads" --build-threads "$threads"
