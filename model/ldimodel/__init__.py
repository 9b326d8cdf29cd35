# Raster engine reference model
