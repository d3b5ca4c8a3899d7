"""Post-route power-grid augmentation for ASAP7 blocks."""

__version__ = "2.0"
