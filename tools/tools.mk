# commands of the team's tools; the rest of the project names only these variables

THREADS ?= 4

SYNTHESIS = gatesyn
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
SIMULATOR = poppy
EQUIVALENCE = eqcheck
