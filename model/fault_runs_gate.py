"""Runs aimed at single faults in the gate checker."""

from gen_cases import Run, run  # noqa: F401
