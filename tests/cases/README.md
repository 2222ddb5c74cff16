Test inputs that the project writes itself. The bench makes its stimulus at run time, so none are needed yet.
