# Model test set-up
import os
import sys
from pathlib import Path

# Pin the numerical libraries to one thread before numpy loads
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

# Import the model from this checkout, whatever the working folder
sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
