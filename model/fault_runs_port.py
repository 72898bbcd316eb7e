"""Runs aimed at single faults in the statistics, parser, verdict merge and port link."""

from gen_cases import Run, run  # noqa: F401
