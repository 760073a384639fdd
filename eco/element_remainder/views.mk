# Hand-off views of release 1.2 and their checks, included by level.mk
