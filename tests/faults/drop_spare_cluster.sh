#!/bin/sh
# Deletes spare cluster c00, its cells and the nets that only it uses, from a level's final DEF, in place
set -e
layout=build/$1/final/bruchsal_met.def
python3 tests/cases/bad_spares.py dropped_cluster $layout $layout c00
