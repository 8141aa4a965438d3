#!/bin/bash
# Tree stage and global route of a trial folder that holds 3_place.odb and views.tcl
# usage: flow/trials/trial_run.sh DIR [THREADS], in a checkout with tree_trials_cts.patch applied
dir=$1; threads=${2:-4}
cd "$(dirname "$0")/../.."
start=$SECONDS
DEMOD_BUILD=$dir openroad -no_init -no_splash -threads $threads -exit -log $dir/4_cts.log flow/scripts/cts.tcl > $dir/cts.out 2>&1 || { echo "cts failed $((SECONDS-start)) s" > $dir/status; exit 1; }
echo "cts done $((SECONDS-start)) s" > $dir/status
DEMOD_BUILD=$dir openroad -no_init -no_splash -threads $threads -exit -log $dir/5_1_grt.log flow/scripts/route.tcl > $dir/grt.out 2>&1 || { echo "grt failed $((SECONDS-start)) s" >> $dir/status; exit 1; }
echo "grt done $((SECONDS-start)) s" >> $dir/status
