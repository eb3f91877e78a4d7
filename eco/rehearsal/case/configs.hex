// written by eco/rehearsal/generate.py, ring vector V[223:0] a configuration
111fffc447fff111fffc447fff111fff8447ffe111fff8447ffe111f
111fff8447ffe111fff8447ffe111fffc447fff111fffc447fff111f
