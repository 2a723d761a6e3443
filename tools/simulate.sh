#!/bin/sh
# usage: simulate.sh TOP FILELIST PLUSARGS...
top=$1
list=$2
shift 2
exec poppy sim --threads 4 --top "$top" -f "$list" "$@"
