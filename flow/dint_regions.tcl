# Units are placed freely for now.
